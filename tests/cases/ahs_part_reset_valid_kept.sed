# The valid bit of bank entry 5 takes its own output instead of its next state,
# as if its reset had been left out, so it keeps the unknown it starts with.
# expect: ^register u_bank\.entry_valid\[\*\]: 24 flops, fail: 1 unknown, the first u_bank\.entry_valid\[5\]$
# failures: 1
/\\u_bank\.entry_valid\[5\]\$_DFFE_PP_ /{
:statement
/;/!{
N
b statement
}
s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(\2)\1.QN(\2)/
}
