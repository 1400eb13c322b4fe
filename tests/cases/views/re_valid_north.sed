# The re_valid pin moves from the west edge to the north edge.
/^  PIN re_valid$/,/^  END re_valid$/ s/RECT .*/RECT 40.008 216.58 40.032 217.08 ;/
