0,/^ SDFHx1_ASAP7_75t_R /{
  /^ SDFHx1_ASAP7_75t_R /{
    :instance
    /;$/!{
      N
      b instance
    }
    d
  }
}
