/^  PIN VDD$/,/^  END VDD$/d
/^  PIN VSS$/,/^  END VSS$/d
