# ---------------------------------------------------------------
# spares_used_group.def : a used group the only one near a flop
# ---------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 834 BY 1 STEP 480 0 ;
COMPONENTS 300 ;
    - spare_0_flop sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
    - spare_0_nand sg13g2_nand2_2 + PLACED ( 28800 15120 ) N ;
    - spare_0_nor sg13g2_nor2_2 + PLACED ( 31680 15120 ) N ;
    - spare_0_tie sg13g2_tielo + PLACED ( 34560 15120 ) N ;
    - spare_1_flop sg13g2_sdfrbpq_1 + PLACED ( 350400 15120 ) N ;
    - spare_1_nand sg13g2_nand2_2 + PLACED ( 369120 15120 ) N ;
    - spare_1_nor sg13g2_nor2_2 + PLACED ( 372000 15120 ) N ;
    - spare_1_tie sg13g2_tielo + PLACED ( 374880 15120 ) N ;
    - logic_0 sg13g2_inv_1 + PLACED ( 40320 0 ) N ;
    - logic_1 sg13g2_inv_1 + PLACED ( 49920 0 ) N ;
    - logic_2 sg13g2_inv_1 + PLACED ( 59520 0 ) N ;
    - logic_3 sg13g2_inv_1 + PLACED ( 69120 0 ) N ;
    - logic_4 sg13g2_inv_1 + PLACED ( 78720 0 ) N ;
    - logic_5 sg13g2_inv_1 + PLACED ( 88320 0 ) N ;
    - logic_6 sg13g2_inv_1 + PLACED ( 97920 0 ) N ;
    - logic_7 sg13g2_inv_1 + PLACED ( 107520 0 ) N ;
    - logic_8 sg13g2_inv_1 + PLACED ( 117120 0 ) N ;
    - logic_9 sg13g2_inv_1 + PLACED ( 126720 0 ) N ;
    - logic_10 sg13g2_inv_1 + PLACED ( 136320 0 ) N ;
    - logic_11 sg13g2_inv_1 + PLACED ( 145920 0 ) N ;
    - logic_12 sg13g2_inv_1 + PLACED ( 155520 0 ) N ;
    - logic_13 sg13g2_inv_1 + PLACED ( 165120 0 ) N ;
    - logic_14 sg13g2_inv_1 + PLACED ( 174720 0 ) N ;
    - logic_15 sg13g2_inv_1 + PLACED ( 184320 0 ) N ;
    - logic_16 sg13g2_inv_1 + PLACED ( 193920 0 ) N ;
    - logic_17 sg13g2_inv_1 + PLACED ( 203520 0 ) N ;
    - logic_18 sg13g2_inv_1 + PLACED ( 213120 0 ) N ;
    - logic_19 sg13g2_inv_1 + PLACED ( 222720 0 ) N ;
    - logic_20 sg13g2_inv_1 + PLACED ( 232320 0 ) N ;
    - logic_21 sg13g2_inv_1 + PLACED ( 241920 0 ) N ;
    - logic_22 sg13g2_inv_1 + PLACED ( 251520 0 ) N ;
    - logic_23 sg13g2_inv_1 + PLACED ( 261120 0 ) N ;
    - logic_24 sg13g2_inv_1 + PLACED ( 270720 0 ) N ;
    - logic_25 sg13g2_inv_1 + PLACED ( 280320 0 ) N ;
    - logic_26 sg13g2_inv_1 + PLACED ( 289920 0 ) N ;
    - logic_27 sg13g2_inv_1 + PLACED ( 299520 0 ) N ;
    - logic_28 sg13g2_inv_1 + PLACED ( 309120 0 ) N ;
    - logic_29 sg13g2_inv_1 + PLACED ( 318720 0 ) N ;
    - logic_30 sg13g2_inv_1 + PLACED ( 328320 0 ) N ;
    - logic_31 sg13g2_inv_1 + PLACED ( 337920 0 ) N ;
    - logic_32 sg13g2_inv_1 + PLACED ( 347520 0 ) N ;
    - logic_33 sg13g2_inv_1 + PLACED ( 40320 3780 ) FS ;
    - logic_34 sg13g2_inv_1 + PLACED ( 49920 3780 ) FS ;
    - logic_35 sg13g2_inv_1 + PLACED ( 59520 3780 ) FS ;
    - logic_36 sg13g2_inv_1 + PLACED ( 69120 3780 ) FS ;
    - logic_37 sg13g2_inv_1 + PLACED ( 78720 3780 ) FS ;
    - logic_38 sg13g2_inv_1 + PLACED ( 88320 3780 ) FS ;
    - logic_39 sg13g2_inv_1 + PLACED ( 97920 3780 ) FS ;
    - logic_40 sg13g2_inv_1 + PLACED ( 107520 3780 ) FS ;
    - logic_41 sg13g2_inv_1 + PLACED ( 117120 3780 ) FS ;
    - logic_42 sg13g2_inv_1 + PLACED ( 126720 3780 ) FS ;
    - logic_43 sg13g2_inv_1 + PLACED ( 136320 3780 ) FS ;
    - logic_44 sg13g2_inv_1 + PLACED ( 145920 3780 ) FS ;
    - logic_45 sg13g2_inv_1 + PLACED ( 155520 3780 ) FS ;
    - logic_46 sg13g2_inv_1 + PLACED ( 165120 3780 ) FS ;
    - logic_47 sg13g2_inv_1 + PLACED ( 174720 3780 ) FS ;
    - logic_48 sg13g2_inv_1 + PLACED ( 184320 3780 ) FS ;
    - logic_49 sg13g2_inv_1 + PLACED ( 193920 3780 ) FS ;
    - logic_50 sg13g2_inv_1 + PLACED ( 203520 3780 ) FS ;
    - logic_51 sg13g2_inv_1 + PLACED ( 213120 3780 ) FS ;
    - logic_52 sg13g2_inv_1 + PLACED ( 222720 3780 ) FS ;
    - logic_53 sg13g2_inv_1 + PLACED ( 232320 3780 ) FS ;
    - logic_54 sg13g2_inv_1 + PLACED ( 241920 3780 ) FS ;
    - logic_55 sg13g2_inv_1 + PLACED ( 251520 3780 ) FS ;
    - logic_56 sg13g2_inv_1 + PLACED ( 261120 3780 ) FS ;
    - logic_57 sg13g2_inv_1 + PLACED ( 270720 3780 ) FS ;
    - logic_58 sg13g2_inv_1 + PLACED ( 280320 3780 ) FS ;
    - logic_59 sg13g2_inv_1 + PLACED ( 289920 3780 ) FS ;
    - logic_60 sg13g2_inv_1 + PLACED ( 299520 3780 ) FS ;
    - logic_61 sg13g2_inv_1 + PLACED ( 309120 3780 ) FS ;
    - logic_62 sg13g2_inv_1 + PLACED ( 318720 3780 ) FS ;
    - logic_63 sg13g2_inv_1 + PLACED ( 328320 3780 ) FS ;
    - logic_64 sg13g2_inv_1 + PLACED ( 337920 3780 ) FS ;
    - logic_65 sg13g2_inv_1 + PLACED ( 347520 3780 ) FS ;
    - logic_66 sg13g2_inv_1 + PLACED ( 40320 7560 ) N ;
    - logic_67 sg13g2_inv_1 + PLACED ( 49920 7560 ) N ;
    - logic_68 sg13g2_inv_1 + PLACED ( 59520 7560 ) N ;
    - logic_69 sg13g2_inv_1 + PLACED ( 69120 7560 ) N ;
    - logic_70 sg13g2_inv_1 + PLACED ( 78720 7560 ) N ;
    - logic_71 sg13g2_inv_1 + PLACED ( 88320 7560 ) N ;
    - logic_72 sg13g2_inv_1 + PLACED ( 97920 7560 ) N ;
    - logic_73 sg13g2_inv_1 + PLACED ( 107520 7560 ) N ;
    - logic_74 sg13g2_inv_1 + PLACED ( 117120 7560 ) N ;
    - logic_75 sg13g2_inv_1 + PLACED ( 126720 7560 ) N ;
    - logic_76 sg13g2_inv_1 + PLACED ( 136320 7560 ) N ;
    - logic_77 sg13g2_inv_1 + PLACED ( 145920 7560 ) N ;
    - logic_78 sg13g2_inv_1 + PLACED ( 155520 7560 ) N ;
    - logic_79 sg13g2_inv_1 + PLACED ( 165120 7560 ) N ;
    - logic_80 sg13g2_inv_1 + PLACED ( 174720 7560 ) N ;
    - logic_81 sg13g2_inv_1 + PLACED ( 184320 7560 ) N ;
    - logic_82 sg13g2_inv_1 + PLACED ( 193920 7560 ) N ;
    - logic_83 sg13g2_inv_1 + PLACED ( 203520 7560 ) N ;
    - logic_84 sg13g2_inv_1 + PLACED ( 213120 7560 ) N ;
    - logic_85 sg13g2_inv_1 + PLACED ( 222720 7560 ) N ;
    - logic_86 sg13g2_inv_1 + PLACED ( 232320 7560 ) N ;
    - logic_87 sg13g2_inv_1 + PLACED ( 241920 7560 ) N ;
    - logic_88 sg13g2_inv_1 + PLACED ( 251520 7560 ) N ;
    - logic_89 sg13g2_inv_1 + PLACED ( 261120 7560 ) N ;
    - logic_90 sg13g2_inv_1 + PLACED ( 270720 7560 ) N ;
    - logic_91 sg13g2_inv_1 + PLACED ( 280320 7560 ) N ;
    - logic_92 sg13g2_inv_1 + PLACED ( 289920 7560 ) N ;
    - logic_93 sg13g2_inv_1 + PLACED ( 299520 7560 ) N ;
    - logic_94 sg13g2_inv_1 + PLACED ( 309120 7560 ) N ;
    - logic_95 sg13g2_inv_1 + PLACED ( 318720 7560 ) N ;
    - logic_96 sg13g2_inv_1 + PLACED ( 328320 7560 ) N ;
    - logic_97 sg13g2_inv_1 + PLACED ( 337920 7560 ) N ;
    - logic_98 sg13g2_inv_1 + PLACED ( 347520 7560 ) N ;
    - logic_99 sg13g2_inv_1 + PLACED ( 40320 11340 ) FS ;
    - logic_100 sg13g2_inv_1 + PLACED ( 49920 11340 ) FS ;
    - logic_101 sg13g2_inv_1 + PLACED ( 59520 11340 ) FS ;
    - logic_102 sg13g2_inv_1 + PLACED ( 69120 11340 ) FS ;
    - logic_103 sg13g2_inv_1 + PLACED ( 78720 11340 ) FS ;
    - logic_104 sg13g2_inv_1 + PLACED ( 88320 11340 ) FS ;
    - logic_105 sg13g2_inv_1 + PLACED ( 97920 11340 ) FS ;
    - logic_106 sg13g2_inv_1 + PLACED ( 107520 11340 ) FS ;
    - logic_107 sg13g2_inv_1 + PLACED ( 117120 11340 ) FS ;
    - logic_108 sg13g2_inv_1 + PLACED ( 126720 11340 ) FS ;
    - logic_109 sg13g2_inv_1 + PLACED ( 136320 11340 ) FS ;
    - logic_110 sg13g2_inv_1 + PLACED ( 145920 11340 ) FS ;
    - logic_111 sg13g2_inv_1 + PLACED ( 155520 11340 ) FS ;
    - logic_112 sg13g2_inv_1 + PLACED ( 165120 11340 ) FS ;
    - logic_113 sg13g2_inv_1 + PLACED ( 174720 11340 ) FS ;
    - logic_114 sg13g2_inv_1 + PLACED ( 184320 11340 ) FS ;
    - logic_115 sg13g2_inv_1 + PLACED ( 193920 11340 ) FS ;
    - logic_116 sg13g2_inv_1 + PLACED ( 203520 11340 ) FS ;
    - logic_117 sg13g2_inv_1 + PLACED ( 213120 11340 ) FS ;
    - logic_118 sg13g2_inv_1 + PLACED ( 222720 11340 ) FS ;
    - logic_119 sg13g2_inv_1 + PLACED ( 232320 11340 ) FS ;
    - logic_120 sg13g2_inv_1 + PLACED ( 241920 11340 ) FS ;
    - logic_121 sg13g2_inv_1 + PLACED ( 251520 11340 ) FS ;
    - logic_122 sg13g2_inv_1 + PLACED ( 261120 11340 ) FS ;
    - logic_123 sg13g2_inv_1 + PLACED ( 270720 11340 ) FS ;
    - logic_124 sg13g2_inv_1 + PLACED ( 280320 11340 ) FS ;
    - logic_125 sg13g2_inv_1 + PLACED ( 289920 11340 ) FS ;
    - logic_126 sg13g2_inv_1 + PLACED ( 299520 11340 ) FS ;
    - logic_127 sg13g2_inv_1 + PLACED ( 309120 11340 ) FS ;
    - logic_128 sg13g2_inv_1 + PLACED ( 318720 11340 ) FS ;
    - logic_129 sg13g2_inv_1 + PLACED ( 328320 11340 ) FS ;
    - logic_130 sg13g2_inv_1 + PLACED ( 337920 11340 ) FS ;
    - logic_131 sg13g2_inv_1 + PLACED ( 347520 11340 ) FS ;
    - logic_132 sg13g2_inv_1 + PLACED ( 40320 18900 ) FS ;
    - logic_133 sg13g2_inv_1 + PLACED ( 49920 18900 ) FS ;
    - logic_134 sg13g2_inv_1 + PLACED ( 59520 18900 ) FS ;
    - logic_135 sg13g2_inv_1 + PLACED ( 69120 18900 ) FS ;
    - logic_136 sg13g2_inv_1 + PLACED ( 78720 18900 ) FS ;
    - logic_137 sg13g2_inv_1 + PLACED ( 88320 18900 ) FS ;
    - logic_138 sg13g2_inv_1 + PLACED ( 97920 18900 ) FS ;
    - logic_139 sg13g2_inv_1 + PLACED ( 107520 18900 ) FS ;
    - logic_140 sg13g2_inv_1 + PLACED ( 117120 18900 ) FS ;
    - logic_141 sg13g2_inv_1 + PLACED ( 126720 18900 ) FS ;
    - logic_142 sg13g2_inv_1 + PLACED ( 136320 18900 ) FS ;
    - logic_143 sg13g2_inv_1 + PLACED ( 145920 18900 ) FS ;
    - logic_144 sg13g2_inv_1 + PLACED ( 155520 18900 ) FS ;
    - logic_145 sg13g2_inv_1 + PLACED ( 165120 18900 ) FS ;
    - logic_146 sg13g2_inv_1 + PLACED ( 174720 18900 ) FS ;
    - logic_147 sg13g2_inv_1 + PLACED ( 184320 18900 ) FS ;
    - logic_148 sg13g2_inv_1 + PLACED ( 193920 18900 ) FS ;
    - logic_149 sg13g2_inv_1 + PLACED ( 203520 18900 ) FS ;
    - logic_150 sg13g2_inv_1 + PLACED ( 213120 18900 ) FS ;
    - logic_151 sg13g2_inv_1 + PLACED ( 222720 18900 ) FS ;
    - logic_152 sg13g2_inv_1 + PLACED ( 232320 18900 ) FS ;
    - logic_153 sg13g2_inv_1 + PLACED ( 241920 18900 ) FS ;
    - logic_154 sg13g2_inv_1 + PLACED ( 251520 18900 ) FS ;
    - logic_155 sg13g2_inv_1 + PLACED ( 261120 18900 ) FS ;
    - logic_156 sg13g2_inv_1 + PLACED ( 270720 18900 ) FS ;
    - logic_157 sg13g2_inv_1 + PLACED ( 280320 18900 ) FS ;
    - logic_158 sg13g2_inv_1 + PLACED ( 289920 18900 ) FS ;
    - logic_159 sg13g2_inv_1 + PLACED ( 299520 18900 ) FS ;
    - logic_160 sg13g2_inv_1 + PLACED ( 309120 18900 ) FS ;
    - logic_161 sg13g2_inv_1 + PLACED ( 318720 18900 ) FS ;
    - logic_162 sg13g2_inv_1 + PLACED ( 328320 18900 ) FS ;
    - logic_163 sg13g2_inv_1 + PLACED ( 337920 18900 ) FS ;
    - logic_164 sg13g2_inv_1 + PLACED ( 347520 18900 ) FS ;
    - logic_165 sg13g2_inv_1 + PLACED ( 40320 22680 ) N ;
    - logic_166 sg13g2_inv_1 + PLACED ( 49920 22680 ) N ;
    - logic_167 sg13g2_inv_1 + PLACED ( 59520 22680 ) N ;
    - logic_168 sg13g2_inv_1 + PLACED ( 69120 22680 ) N ;
    - logic_169 sg13g2_inv_1 + PLACED ( 78720 22680 ) N ;
    - logic_170 sg13g2_inv_1 + PLACED ( 88320 22680 ) N ;
    - logic_171 sg13g2_inv_1 + PLACED ( 97920 22680 ) N ;
    - logic_172 sg13g2_inv_1 + PLACED ( 107520 22680 ) N ;
    - logic_173 sg13g2_inv_1 + PLACED ( 117120 22680 ) N ;
    - logic_174 sg13g2_inv_1 + PLACED ( 126720 22680 ) N ;
    - logic_175 sg13g2_inv_1 + PLACED ( 136320 22680 ) N ;
    - logic_176 sg13g2_inv_1 + PLACED ( 145920 22680 ) N ;
    - logic_177 sg13g2_inv_1 + PLACED ( 155520 22680 ) N ;
    - logic_178 sg13g2_inv_1 + PLACED ( 165120 22680 ) N ;
    - logic_179 sg13g2_inv_1 + PLACED ( 174720 22680 ) N ;
    - logic_180 sg13g2_inv_1 + PLACED ( 184320 22680 ) N ;
    - logic_181 sg13g2_inv_1 + PLACED ( 193920 22680 ) N ;
    - logic_182 sg13g2_inv_1 + PLACED ( 203520 22680 ) N ;
    - logic_183 sg13g2_inv_1 + PLACED ( 213120 22680 ) N ;
    - logic_184 sg13g2_inv_1 + PLACED ( 222720 22680 ) N ;
    - logic_185 sg13g2_inv_1 + PLACED ( 232320 22680 ) N ;
    - logic_186 sg13g2_inv_1 + PLACED ( 241920 22680 ) N ;
    - logic_187 sg13g2_inv_1 + PLACED ( 251520 22680 ) N ;
    - logic_188 sg13g2_inv_1 + PLACED ( 261120 22680 ) N ;
    - logic_189 sg13g2_inv_1 + PLACED ( 270720 22680 ) N ;
    - logic_190 sg13g2_inv_1 + PLACED ( 280320 22680 ) N ;
    - logic_191 sg13g2_inv_1 + PLACED ( 289920 22680 ) N ;
    - logic_192 sg13g2_inv_1 + PLACED ( 299520 22680 ) N ;
    - logic_193 sg13g2_inv_1 + PLACED ( 309120 22680 ) N ;
    - logic_194 sg13g2_inv_1 + PLACED ( 318720 22680 ) N ;
    - logic_195 sg13g2_inv_1 + PLACED ( 328320 22680 ) N ;
    - logic_196 sg13g2_inv_1 + PLACED ( 337920 22680 ) N ;
    - logic_197 sg13g2_inv_1 + PLACED ( 347520 22680 ) N ;
    - logic_198 sg13g2_inv_1 + PLACED ( 40320 26460 ) FS ;
    - logic_199 sg13g2_inv_1 + PLACED ( 49920 26460 ) FS ;
    - logic_200 sg13g2_inv_1 + PLACED ( 59520 26460 ) FS ;
    - logic_201 sg13g2_inv_1 + PLACED ( 69120 26460 ) FS ;
    - logic_202 sg13g2_inv_1 + PLACED ( 78720 26460 ) FS ;
    - logic_203 sg13g2_inv_1 + PLACED ( 88320 26460 ) FS ;
    - logic_204 sg13g2_inv_1 + PLACED ( 97920 26460 ) FS ;
    - logic_205 sg13g2_inv_1 + PLACED ( 107520 26460 ) FS ;
    - logic_206 sg13g2_inv_1 + PLACED ( 117120 26460 ) FS ;
    - logic_207 sg13g2_inv_1 + PLACED ( 126720 26460 ) FS ;
    - logic_208 sg13g2_inv_1 + PLACED ( 136320 26460 ) FS ;
    - logic_209 sg13g2_inv_1 + PLACED ( 145920 26460 ) FS ;
    - logic_210 sg13g2_inv_1 + PLACED ( 155520 26460 ) FS ;
    - logic_211 sg13g2_inv_1 + PLACED ( 165120 26460 ) FS ;
    - logic_212 sg13g2_inv_1 + PLACED ( 174720 26460 ) FS ;
    - logic_213 sg13g2_inv_1 + PLACED ( 184320 26460 ) FS ;
    - logic_214 sg13g2_inv_1 + PLACED ( 193920 26460 ) FS ;
    - logic_215 sg13g2_inv_1 + PLACED ( 203520 26460 ) FS ;
    - logic_216 sg13g2_inv_1 + PLACED ( 213120 26460 ) FS ;
    - logic_217 sg13g2_inv_1 + PLACED ( 222720 26460 ) FS ;
    - logic_218 sg13g2_inv_1 + PLACED ( 232320 26460 ) FS ;
    - logic_219 sg13g2_inv_1 + PLACED ( 241920 26460 ) FS ;
    - logic_220 sg13g2_inv_1 + PLACED ( 251520 26460 ) FS ;
    - logic_221 sg13g2_inv_1 + PLACED ( 261120 26460 ) FS ;
    - logic_222 sg13g2_inv_1 + PLACED ( 270720 26460 ) FS ;
    - logic_223 sg13g2_inv_1 + PLACED ( 280320 26460 ) FS ;
    - logic_224 sg13g2_inv_1 + PLACED ( 289920 26460 ) FS ;
    - logic_225 sg13g2_inv_1 + PLACED ( 299520 26460 ) FS ;
    - logic_226 sg13g2_inv_1 + PLACED ( 309120 26460 ) FS ;
    - logic_227 sg13g2_inv_1 + PLACED ( 318720 26460 ) FS ;
    - logic_228 sg13g2_inv_1 + PLACED ( 328320 26460 ) FS ;
    - logic_229 sg13g2_inv_1 + PLACED ( 337920 26460 ) FS ;
    - logic_230 sg13g2_inv_1 + PLACED ( 347520 26460 ) FS ;
    - logic_231 sg13g2_inv_1 + PLACED ( 40320 30240 ) N ;
    - logic_232 sg13g2_inv_1 + PLACED ( 49920 30240 ) N ;
    - logic_233 sg13g2_inv_1 + PLACED ( 59520 30240 ) N ;
    - logic_234 sg13g2_inv_1 + PLACED ( 69120 30240 ) N ;
    - logic_235 sg13g2_inv_1 + PLACED ( 78720 30240 ) N ;
    - logic_236 sg13g2_inv_1 + PLACED ( 88320 30240 ) N ;
    - logic_237 sg13g2_inv_1 + PLACED ( 97920 30240 ) N ;
    - logic_238 sg13g2_inv_1 + PLACED ( 107520 30240 ) N ;
    - logic_239 sg13g2_inv_1 + PLACED ( 117120 30240 ) N ;
    - logic_240 sg13g2_inv_1 + PLACED ( 126720 30240 ) N ;
    - logic_241 sg13g2_inv_1 + PLACED ( 136320 30240 ) N ;
    - logic_242 sg13g2_inv_1 + PLACED ( 145920 30240 ) N ;
    - logic_243 sg13g2_inv_1 + PLACED ( 155520 30240 ) N ;
    - logic_244 sg13g2_inv_1 + PLACED ( 165120 30240 ) N ;
    - logic_245 sg13g2_inv_1 + PLACED ( 174720 30240 ) N ;
    - logic_246 sg13g2_inv_1 + PLACED ( 184320 30240 ) N ;
    - logic_247 sg13g2_inv_1 + PLACED ( 193920 30240 ) N ;
    - logic_248 sg13g2_inv_1 + PLACED ( 203520 30240 ) N ;
    - logic_249 sg13g2_inv_1 + PLACED ( 213120 30240 ) N ;
    - logic_250 sg13g2_inv_1 + PLACED ( 222720 30240 ) N ;
    - logic_251 sg13g2_inv_1 + PLACED ( 232320 30240 ) N ;
    - logic_252 sg13g2_inv_1 + PLACED ( 241920 30240 ) N ;
    - logic_253 sg13g2_inv_1 + PLACED ( 251520 30240 ) N ;
    - logic_254 sg13g2_inv_1 + PLACED ( 261120 30240 ) N ;
    - logic_255 sg13g2_inv_1 + PLACED ( 270720 30240 ) N ;
    - logic_256 sg13g2_inv_1 + PLACED ( 280320 30240 ) N ;
    - logic_257 sg13g2_inv_1 + PLACED ( 289920 30240 ) N ;
    - logic_258 sg13g2_inv_1 + PLACED ( 299520 30240 ) N ;
    - logic_259 sg13g2_inv_1 + PLACED ( 309120 30240 ) N ;
    - logic_260 sg13g2_inv_1 + PLACED ( 318720 30240 ) N ;
    - logic_261 sg13g2_inv_1 + PLACED ( 328320 30240 ) N ;
    - logic_262 sg13g2_inv_1 + PLACED ( 337920 30240 ) N ;
    - logic_263 sg13g2_inv_1 + PLACED ( 347520 30240 ) N ;
    - logic_264 sg13g2_inv_1 + PLACED ( 40320 34020 ) FS ;
    - logic_265 sg13g2_inv_1 + PLACED ( 49920 34020 ) FS ;
    - logic_266 sg13g2_inv_1 + PLACED ( 59520 34020 ) FS ;
    - logic_267 sg13g2_inv_1 + PLACED ( 69120 34020 ) FS ;
    - logic_268 sg13g2_inv_1 + PLACED ( 78720 34020 ) FS ;
    - logic_269 sg13g2_inv_1 + PLACED ( 88320 34020 ) FS ;
    - logic_270 sg13g2_inv_1 + PLACED ( 97920 34020 ) FS ;
    - logic_271 sg13g2_inv_1 + PLACED ( 107520 34020 ) FS ;
    - logic_272 sg13g2_inv_1 + PLACED ( 117120 34020 ) FS ;
    - logic_273 sg13g2_inv_1 + PLACED ( 126720 34020 ) FS ;
    - logic_274 sg13g2_inv_1 + PLACED ( 136320 34020 ) FS ;
    - logic_275 sg13g2_inv_1 + PLACED ( 145920 34020 ) FS ;
    - logic_276 sg13g2_inv_1 + PLACED ( 155520 34020 ) FS ;
    - logic_277 sg13g2_inv_1 + PLACED ( 165120 34020 ) FS ;
    - logic_278 sg13g2_inv_1 + PLACED ( 174720 34020 ) FS ;
    - logic_279 sg13g2_inv_1 + PLACED ( 184320 34020 ) FS ;
    - logic_280 sg13g2_inv_1 + PLACED ( 193920 34020 ) FS ;
    - logic_281 sg13g2_inv_1 + PLACED ( 203520 34020 ) FS ;
    - logic_282 sg13g2_inv_1 + PLACED ( 213120 34020 ) FS ;
    - logic_283 sg13g2_inv_1 + PLACED ( 222720 34020 ) FS ;
    - logic_284 sg13g2_inv_1 + PLACED ( 232320 34020 ) FS ;
    - logic_285 sg13g2_inv_1 + PLACED ( 241920 34020 ) FS ;
    - logic_286 sg13g2_inv_1 + PLACED ( 251520 34020 ) FS ;
    - logic_287 sg13g2_inv_1 + PLACED ( 261120 34020 ) FS ;
    - logic_288 sg13g2_inv_1 + PLACED ( 270720 34020 ) FS ;
    - logic_289 sg13g2_inv_1 + PLACED ( 280320 34020 ) FS ;
    - near_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 30240 ) N ;
    - served_flop sg13g2_sdfrbpq_1 + PLACED ( 330000 30240 ) N ;
END COMPONENTS
NETS 8 ;
    - spare_0_low ( spare_0_tie L_LO ) ( spare_0_flop SCD ) ( spare_0_flop SCE ) + USE SIGNAL ;
    - eco_a ( logic_0 Y ) ( spare_0_nand A ) ( spare_0_nor A ) + USE SIGNAL ;
    - eco_b ( logic_1 Y ) ( spare_0_nand B ) ( spare_0_flop D ) + USE SIGNAL ;
    - eco_c ( spare_0_nand Y ) ( spare_0_nor B ) + USE SIGNAL ;
    - eco_d ( spare_0_nor Y ) ( logic_2 A ) + USE SIGNAL ;
    - eco_e ( spare_0_flop Q ) ( logic_3 A ) + USE SIGNAL ;
    - reset_n ( logic_4 Y ) ( spare_0_flop RESET_B ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L_LO ) ( spare_1_flop D ) ( spare_1_flop RESET_B ) ( spare_1_flop SCD )
      ( spare_1_flop SCE ) ( spare_1_nand A ) ( spare_1_nand B ) ( spare_1_nor A ) ( spare_1_nor B ) + USE SIGNAL ;
END NETS
END DESIGN
