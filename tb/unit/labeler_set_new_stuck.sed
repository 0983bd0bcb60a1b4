# sign-off's mutant 92 of the top: set_new stuck at 1
s/^\(    set_new <= \)!any_root;$/\11'b1;/
