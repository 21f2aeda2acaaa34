/^  PIN VSS$/,/^  END VSS$/d
