# Moves pin trig_out of a hand-off abstract to the southwest corner, on which the hand-off pin check must fail
/^  PIN trig_out$/,/^  END trig_out$/s/^\( *RECT\) .*;$/\1  0 0 0.8 0.3 ;/
