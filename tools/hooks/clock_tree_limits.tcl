# laypnr's tree builder spends skew on timing unless -max_skew bounds it; -max_slew holds the clock
# pins, and -no_inverters keeps the tree to buffers
set clock_tree_limits [list -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters]
