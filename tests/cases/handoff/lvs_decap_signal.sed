0,/^ DECAPx4_ASAP7_75t_R /s/^\( DECAPx4_ASAP7_75t_R [^ ]* (\)\.VDD(VDD),/\1.A(core_rst_n),\n    .VDD(VDD),/
