u_apb.unmapped_refuse
