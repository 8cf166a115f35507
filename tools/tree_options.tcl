# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and aims its register
# clock pins at -max_slew; the values are both levels' shared settings
lappend tree_options -max_slew $cts_max_slew -max_skew $cts_max_skew
