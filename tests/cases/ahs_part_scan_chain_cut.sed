# One queue flop has its scan input tied low, which cuts its chain in two: the
# front ends at a flop with no scan load and the rest is on no chain.
# expect: ^chain [0-9]+: broken, 0 scan loads after .+$|^[0-9]+ scan flops are on no chain$
# failures: 2
/\\u_queue\.ready_write\[2\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
