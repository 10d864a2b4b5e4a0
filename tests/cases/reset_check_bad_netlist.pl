# the synchroniser's first stage takes a constant one in place of rst_n, so
# the block never enters reset
s/(\.D\s*\(\s*)rst_n(\s*\))/${1}1'b1$2/ or die "no flop takes rst_n directly\n";
