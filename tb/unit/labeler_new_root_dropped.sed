# a new label never enters the root set
/^      root_now\[set_label\] = 1'b1;$/d
