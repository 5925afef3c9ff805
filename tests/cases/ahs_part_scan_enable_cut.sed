# One queue flop has its scan enable tied low, so it captures its functional
# input while its chain shifts. The chain still traces, and the shift must fail.
# expect: ^chain [0-9]+: 1[0-9]{3} flops, .* fail: [0-9]+ of [0-9]+ bits differ, the first at shift [0-9]+$
# failures: 1
/\\u_queue\.ready_count\[3\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
