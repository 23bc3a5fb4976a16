# Sets the rising clock-to-output of trig_out in a hand-off timing model to 9 ns, on which the hand-off timing check
# must fail
/^ *pin("trig_out") {$/,/^    }$/{
  /cell_rise/,/values/s/^\( *values("\)[-0-9.e]*/\19.00000/
}
