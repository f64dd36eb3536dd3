0,/^ NAND2x1_ASAP7_75t_R /{
  /^ NAND2x1_ASAP7_75t_R /{
    :instance
    /;$/!{
      N
      b instance
    }
    s/\.VDD(VDD)/.VDD()/
  }
}
