# Bit 20 of bank 0's conflict counter takes its own output instead of its next
# state, as if its reset had been left out, so it keeps the unknown it starts with.
# expect: ^register u_counters\.g_count\[\*\]\.high\[\*\]: 384 flops, fail: 1 unknown, the first u_counters\.g_count\[0\]\.high\[4\]$
# failures: 1
/\\u_counters\.g_count\[0\]\.high\[4\]\$_DFFE_PP_ /{
:statement
/;/!{
N
b statement
}
s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
