0,/^ AO21x1_ASAP7_75t_R /{
  /^ AO21x1_ASAP7_75t_R /{
    :instance
    /;$/!{
      N
      b instance
    }
    s/\.A2(\([^)]*\))\(.*\)\.B(\([^)]*\))/.A2(\3)\2.B(\1)/
  }
}
