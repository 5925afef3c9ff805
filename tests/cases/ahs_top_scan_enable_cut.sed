# One flop of the fabric chain has its scan enable tied low.
# The flop then loads its functional input at every shift, which shows at the
# output either as differing bits or as a known bit before the pattern can
# have arrived, by where the chain's order puts it.
# expect: ^chain 35: [0-9]+ flops, .* fail: ([0-9]+ of [0-9]+ bits differ, the first at shift [0-9]+|[0-9]+ known bits before shift [0-9]+)$
# failures: 1
/\\u_ahb_regs\.dirty\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
