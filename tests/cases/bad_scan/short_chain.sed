# Drops the last flop of chain 2 from a chain order file
$!N
/^2 [^\n]*\n3 /D
P
D
