# ---------------------------------------------------------------
# spares_far_flop.def : one spare group and a distant flip-flop
# ---------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe_part ;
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
COMPONENTS 156 ;
    - spare_0_flop sg13g2_sdfrbp_1 + PLACED ( 10080 15120 ) N ;
    - spare_0_nand sg13g2_nand2_1 + PLACED ( 28800 15120 ) N ;
    - spare_0_nor sg13g2_nor2_1 + PLACED ( 31680 15120 ) N ;
    - spare_0_tie sg13g2_tielo + PLACED ( 34560 15120 ) N ;
    - logic_0 sg13g2_inv_1 + PLACED ( 40320 0 ) N ;
    - logic_1 sg13g2_inv_1 + PLACED ( 54720 0 ) N ;
    - logic_2 sg13g2_inv_1 + PLACED ( 69120 0 ) N ;
    - logic_3 sg13g2_inv_1 + PLACED ( 83520 0 ) N ;
    - logic_4 sg13g2_inv_1 + PLACED ( 97920 0 ) N ;
    - logic_5 sg13g2_inv_1 + PLACED ( 112320 0 ) N ;
    - logic_6 sg13g2_inv_1 + PLACED ( 126720 0 ) N ;
    - logic_7 sg13g2_inv_1 + PLACED ( 141120 0 ) N ;
    - logic_8 sg13g2_inv_1 + PLACED ( 155520 0 ) N ;
    - logic_9 sg13g2_inv_1 + PLACED ( 169920 0 ) N ;
    - logic_10 sg13g2_inv_1 + PLACED ( 184320 0 ) N ;
    - logic_11 sg13g2_inv_1 + PLACED ( 198720 0 ) N ;
    - logic_12 sg13g2_inv_1 + PLACED ( 213120 0 ) N ;
    - logic_13 sg13g2_inv_1 + PLACED ( 227520 0 ) N ;
    - logic_14 sg13g2_inv_1 + PLACED ( 241920 0 ) N ;
    - logic_15 sg13g2_inv_1 + PLACED ( 256320 0 ) N ;
    - logic_16 sg13g2_inv_1 + PLACED ( 270720 0 ) N ;
    - logic_17 sg13g2_inv_1 + PLACED ( 285120 0 ) N ;
    - logic_18 sg13g2_inv_1 + PLACED ( 299520 0 ) N ;
    - logic_19 sg13g2_inv_1 + PLACED ( 313920 0 ) N ;
    - logic_20 sg13g2_inv_1 + PLACED ( 328320 0 ) N ;
    - logic_21 sg13g2_inv_1 + PLACED ( 342720 0 ) N ;
    - logic_22 sg13g2_inv_1 + PLACED ( 357120 0 ) N ;
    - logic_23 sg13g2_inv_1 + PLACED ( 371520 0 ) N ;
    - logic_24 sg13g2_inv_1 + PLACED ( 385920 0 ) N ;
    - logic_25 sg13g2_inv_1 + PLACED ( 40320 3780 ) FS ;
    - logic_26 sg13g2_inv_1 + PLACED ( 54720 3780 ) FS ;
    - logic_27 sg13g2_inv_1 + PLACED ( 69120 3780 ) FS ;
    - logic_28 sg13g2_inv_1 + PLACED ( 83520 3780 ) FS ;
    - logic_29 sg13g2_inv_1 + PLACED ( 97920 3780 ) FS ;
    - logic_30 sg13g2_inv_1 + PLACED ( 112320 3780 ) FS ;
    - logic_31 sg13g2_inv_1 + PLACED ( 126720 3780 ) FS ;
    - logic_32 sg13g2_inv_1 + PLACED ( 141120 3780 ) FS ;
    - logic_33 sg13g2_inv_1 + PLACED ( 155520 3780 ) FS ;
    - logic_34 sg13g2_inv_1 + PLACED ( 169920 3780 ) FS ;
    - logic_35 sg13g2_inv_1 + PLACED ( 184320 3780 ) FS ;
    - logic_36 sg13g2_inv_1 + PLACED ( 198720 3780 ) FS ;
    - logic_37 sg13g2_inv_1 + PLACED ( 213120 3780 ) FS ;
    - logic_38 sg13g2_inv_1 + PLACED ( 227520 3780 ) FS ;
    - logic_39 sg13g2_inv_1 + PLACED ( 241920 3780 ) FS ;
    - logic_40 sg13g2_inv_1 + PLACED ( 256320 3780 ) FS ;
    - logic_41 sg13g2_inv_1 + PLACED ( 270720 3780 ) FS ;
    - logic_42 sg13g2_inv_1 + PLACED ( 285120 3780 ) FS ;
    - logic_43 sg13g2_inv_1 + PLACED ( 299520 3780 ) FS ;
    - logic_44 sg13g2_inv_1 + PLACED ( 313920 3780 ) FS ;
    - logic_45 sg13g2_inv_1 + PLACED ( 328320 3780 ) FS ;
    - logic_46 sg13g2_inv_1 + PLACED ( 342720 3780 ) FS ;
    - logic_47 sg13g2_inv_1 + PLACED ( 357120 3780 ) FS ;
    - logic_48 sg13g2_inv_1 + PLACED ( 371520 3780 ) FS ;
    - logic_49 sg13g2_inv_1 + PLACED ( 385920 3780 ) FS ;
    - logic_50 sg13g2_inv_1 + PLACED ( 40320 7560 ) N ;
    - logic_51 sg13g2_inv_1 + PLACED ( 54720 7560 ) N ;
    - logic_52 sg13g2_inv_1 + PLACED ( 69120 7560 ) N ;
    - logic_53 sg13g2_inv_1 + PLACED ( 83520 7560 ) N ;
    - logic_54 sg13g2_inv_1 + PLACED ( 97920 7560 ) N ;
    - logic_55 sg13g2_inv_1 + PLACED ( 112320 7560 ) N ;
    - logic_56 sg13g2_inv_1 + PLACED ( 126720 7560 ) N ;
    - logic_57 sg13g2_inv_1 + PLACED ( 141120 7560 ) N ;
    - logic_58 sg13g2_inv_1 + PLACED ( 155520 7560 ) N ;
    - logic_59 sg13g2_inv_1 + PLACED ( 169920 7560 ) N ;
    - logic_60 sg13g2_inv_1 + PLACED ( 184320 7560 ) N ;
    - logic_61 sg13g2_inv_1 + PLACED ( 198720 7560 ) N ;
    - logic_62 sg13g2_inv_1 + PLACED ( 213120 7560 ) N ;
    - logic_63 sg13g2_inv_1 + PLACED ( 227520 7560 ) N ;
    - logic_64 sg13g2_inv_1 + PLACED ( 241920 7560 ) N ;
    - logic_65 sg13g2_inv_1 + PLACED ( 256320 7560 ) N ;
    - logic_66 sg13g2_inv_1 + PLACED ( 270720 7560 ) N ;
    - logic_67 sg13g2_inv_1 + PLACED ( 285120 7560 ) N ;
    - logic_68 sg13g2_inv_1 + PLACED ( 299520 7560 ) N ;
    - logic_69 sg13g2_inv_1 + PLACED ( 313920 7560 ) N ;
    - logic_70 sg13g2_inv_1 + PLACED ( 328320 7560 ) N ;
    - logic_71 sg13g2_inv_1 + PLACED ( 342720 7560 ) N ;
    - logic_72 sg13g2_inv_1 + PLACED ( 357120 7560 ) N ;
    - logic_73 sg13g2_inv_1 + PLACED ( 371520 7560 ) N ;
    - logic_74 sg13g2_inv_1 + PLACED ( 385920 7560 ) N ;
    - logic_75 sg13g2_inv_1 + PLACED ( 40320 11340 ) FS ;
    - logic_76 sg13g2_inv_1 + PLACED ( 54720 11340 ) FS ;
    - logic_77 sg13g2_inv_1 + PLACED ( 69120 11340 ) FS ;
    - logic_78 sg13g2_inv_1 + PLACED ( 83520 11340 ) FS ;
    - logic_79 sg13g2_inv_1 + PLACED ( 97920 11340 ) FS ;
    - logic_80 sg13g2_inv_1 + PLACED ( 112320 11340 ) FS ;
    - logic_81 sg13g2_inv_1 + PLACED ( 126720 11340 ) FS ;
    - logic_82 sg13g2_inv_1 + PLACED ( 141120 11340 ) FS ;
    - logic_83 sg13g2_inv_1 + PLACED ( 155520 11340 ) FS ;
    - logic_84 sg13g2_inv_1 + PLACED ( 169920 11340 ) FS ;
    - logic_85 sg13g2_inv_1 + PLACED ( 184320 11340 ) FS ;
    - logic_86 sg13g2_inv_1 + PLACED ( 198720 11340 ) FS ;
    - logic_87 sg13g2_inv_1 + PLACED ( 213120 11340 ) FS ;
    - logic_88 sg13g2_inv_1 + PLACED ( 227520 11340 ) FS ;
    - logic_89 sg13g2_inv_1 + PLACED ( 241920 11340 ) FS ;
    - logic_90 sg13g2_inv_1 + PLACED ( 256320 11340 ) FS ;
    - logic_91 sg13g2_inv_1 + PLACED ( 270720 11340 ) FS ;
    - logic_92 sg13g2_inv_1 + PLACED ( 285120 11340 ) FS ;
    - logic_93 sg13g2_inv_1 + PLACED ( 299520 11340 ) FS ;
    - logic_94 sg13g2_inv_1 + PLACED ( 313920 11340 ) FS ;
    - logic_95 sg13g2_inv_1 + PLACED ( 328320 11340 ) FS ;
    - logic_96 sg13g2_inv_1 + PLACED ( 342720 11340 ) FS ;
    - logic_97 sg13g2_inv_1 + PLACED ( 357120 11340 ) FS ;
    - logic_98 sg13g2_inv_1 + PLACED ( 371520 11340 ) FS ;
    - logic_99 sg13g2_inv_1 + PLACED ( 385920 11340 ) FS ;
    - logic_100 sg13g2_inv_1 + PLACED ( 40320 15120 ) N ;
    - logic_101 sg13g2_inv_1 + PLACED ( 54720 15120 ) N ;
    - logic_102 sg13g2_inv_1 + PLACED ( 69120 15120 ) N ;
    - logic_103 sg13g2_inv_1 + PLACED ( 83520 15120 ) N ;
    - logic_104 sg13g2_inv_1 + PLACED ( 97920 15120 ) N ;
    - logic_105 sg13g2_inv_1 + PLACED ( 112320 15120 ) N ;
    - logic_106 sg13g2_inv_1 + PLACED ( 126720 15120 ) N ;
    - logic_107 sg13g2_inv_1 + PLACED ( 141120 15120 ) N ;
    - logic_108 sg13g2_inv_1 + PLACED ( 155520 15120 ) N ;
    - logic_109 sg13g2_inv_1 + PLACED ( 169920 15120 ) N ;
    - logic_110 sg13g2_inv_1 + PLACED ( 184320 15120 ) N ;
    - logic_111 sg13g2_inv_1 + PLACED ( 198720 15120 ) N ;
    - logic_112 sg13g2_inv_1 + PLACED ( 213120 15120 ) N ;
    - logic_113 sg13g2_inv_1 + PLACED ( 227520 15120 ) N ;
    - logic_114 sg13g2_inv_1 + PLACED ( 241920 15120 ) N ;
    - logic_115 sg13g2_inv_1 + PLACED ( 256320 15120 ) N ;
    - logic_116 sg13g2_inv_1 + PLACED ( 270720 15120 ) N ;
    - logic_117 sg13g2_inv_1 + PLACED ( 285120 15120 ) N ;
    - logic_118 sg13g2_inv_1 + PLACED ( 299520 15120 ) N ;
    - logic_119 sg13g2_inv_1 + PLACED ( 313920 15120 ) N ;
    - logic_120 sg13g2_inv_1 + PLACED ( 328320 15120 ) N ;
    - logic_121 sg13g2_inv_1 + PLACED ( 342720 15120 ) N ;
    - logic_122 sg13g2_inv_1 + PLACED ( 357120 15120 ) N ;
    - logic_123 sg13g2_inv_1 + PLACED ( 371520 15120 ) N ;
    - logic_124 sg13g2_inv_1 + PLACED ( 385920 15120 ) N ;
    - logic_125 sg13g2_inv_1 + PLACED ( 40320 18900 ) FS ;
    - logic_126 sg13g2_inv_1 + PLACED ( 54720 18900 ) FS ;
    - logic_127 sg13g2_inv_1 + PLACED ( 69120 18900 ) FS ;
    - logic_128 sg13g2_inv_1 + PLACED ( 83520 18900 ) FS ;
    - logic_129 sg13g2_inv_1 + PLACED ( 97920 18900 ) FS ;
    - logic_130 sg13g2_inv_1 + PLACED ( 112320 18900 ) FS ;
    - logic_131 sg13g2_inv_1 + PLACED ( 126720 18900 ) FS ;
    - logic_132 sg13g2_inv_1 + PLACED ( 141120 18900 ) FS ;
    - logic_133 sg13g2_inv_1 + PLACED ( 155520 18900 ) FS ;
    - logic_134 sg13g2_inv_1 + PLACED ( 169920 18900 ) FS ;
    - logic_135 sg13g2_inv_1 + PLACED ( 184320 18900 ) FS ;
    - logic_136 sg13g2_inv_1 + PLACED ( 198720 18900 ) FS ;
    - logic_137 sg13g2_inv_1 + PLACED ( 213120 18900 ) FS ;
    - logic_138 sg13g2_inv_1 + PLACED ( 227520 18900 ) FS ;
    - logic_139 sg13g2_inv_1 + PLACED ( 241920 18900 ) FS ;
    - logic_140 sg13g2_inv_1 + PLACED ( 256320 18900 ) FS ;
    - logic_141 sg13g2_inv_1 + PLACED ( 270720 18900 ) FS ;
    - logic_142 sg13g2_inv_1 + PLACED ( 285120 18900 ) FS ;
    - logic_143 sg13g2_inv_1 + PLACED ( 299520 18900 ) FS ;
    - logic_144 sg13g2_inv_1 + PLACED ( 313920 18900 ) FS ;
    - logic_145 sg13g2_inv_1 + PLACED ( 328320 18900 ) FS ;
    - logic_146 sg13g2_inv_1 + PLACED ( 342720 18900 ) FS ;
    - logic_147 sg13g2_inv_1 + PLACED ( 357120 18900 ) FS ;
    - logic_148 sg13g2_inv_1 + PLACED ( 371520 18900 ) FS ;
    - logic_149 sg13g2_inv_1 + PLACED ( 385920 18900 ) FS ;
    - near_flop sg13g2_sdfrbp_1 + PLACED ( 60000 22680 ) N ;
    - far_flop sg13g2_sdfrbp_1 + PLACED ( 360000 30240 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_0_low ( spare_0_tie L_LO ) ( spare_0_flop CLK ) ( spare_0_flop D ) ( spare_0_flop RESET_B )
      ( spare_0_flop SCD ) ( spare_0_flop SCE ) ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A )
      ( spare_0_nor B ) + USE SIGNAL ;
END NETS
END DESIGN
