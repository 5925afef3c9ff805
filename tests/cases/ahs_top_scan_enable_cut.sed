# One flop of the fabric chain has its scan enable tied low.
# expect: ^chain 35: [0-9]+ flops, .* fail: [0-9]+ of [0-9]+ bits differ, the first at shift [0-9]+$
# failures: 1
/\\u_ahb_regs\.dirty\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
