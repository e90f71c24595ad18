/^  PIN axi0_araddr\[0\]$/,/^  END axi0_araddr\[0\]$/ s/LAYER Metal3/LAYER Metal2/
/^    LAYER TopMetal1 ;$/,/RECT/ d
/^    LAYER TopMetal2 ;$/ a\     RECT  0 0 2163.84 1803.06 ;
/^    LAYER TopMetal2 ;$/,/^  END$/ { /RECT  [1-9]/ d }
