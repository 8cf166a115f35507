# the core reset sets the acknowledge level in place of clearing it
s/^\(      acknowledge_level <= \)1'b0;$/\11'b1;/
