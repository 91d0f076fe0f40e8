# Negative case of the delay-line proof: the write pointer keeps its value through a core reset
s/^      wp <= '0;$/      wp <= wp;/
