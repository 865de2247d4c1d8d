# The top's pin order with s_axis_tdata[0] and [1] in each other's place
s/^\(south [0-9]* [0-9.]* M[0-9]* input \)s_axis_tdata\[0\] s_axis_tdata 0$/\1s_axis_tdata[1] s_axis_tdata 1/;t
s/^\(south [0-9]* [0-9.]* M[0-9]* input \)s_axis_tdata\[1\] s_axis_tdata 1$/\1s_axis_tdata[0] s_axis_tdata 0/
