# SPEF without the parasitics of its first net
0,/^\*END/{/^\*D_NET/,/^\*END/d}
