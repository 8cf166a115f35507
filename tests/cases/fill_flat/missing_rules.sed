# the TopMetal1 filler categories taken out of the report
/^ *<category>$/ {
  N
  /<name>'\{0,1\}TM1Fil\./ {
    :block
    N
    /<\/category>/!b block
    d
  }
}
