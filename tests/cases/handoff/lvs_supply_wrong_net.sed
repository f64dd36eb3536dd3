0,/^ TAPCELL_ASAP7_75t_R /{
  /^ TAPCELL_ASAP7_75t_R /{
    :instance
    /;$/!{
      N
      b instance
    }
    s/\.VSS(VSS)/.VSS(VDD)/
  }
}
