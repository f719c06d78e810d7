# expect: FAIL  PIN_EAST puts in1_* on the east edge
export PIN_WEST = in0_* fr_*
export PIN_EAST = wn0_* wn1_* eg_* in1_*
