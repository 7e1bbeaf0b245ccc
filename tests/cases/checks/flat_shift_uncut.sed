# Flat timing leaves the tiles' clk pins uncut in shift
s/^set cut \$::env(PROPAGATED)$/set cut [expr {$::env(PROPAGATED) \&\& $mode ne "shift"}]/
