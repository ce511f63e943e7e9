# Supply via from M9 to Pad for the one-instance top (flow/handoff_top.tcl). The deck takes V9 cuts of exactly
# 40 or 120 nm, 57 nm apart, enclosed by 20 nm on two opposite sides in M9 and in Pad. The technology LEF's own
# rule for this pair makes 32 nm cuts, so the top arrays this via instead.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

VIA VIA9Pad_120
  LAYER M9 ;
    RECT -0.08 -0.06 0.08 0.06 ;
  LAYER V9 ;
    RECT -0.06 -0.06 0.06 0.06 ;
  LAYER Pad ;
    RECT -0.06 -0.08 0.06 0.08 ;
END VIA9Pad_120

END LIBRARY
