# A port without credit room is granted while it waits in the reserved entry
s/^  return skid\[p\].valid \& (room(p) | !in_reserved(p));/  return skid[p].valid;/
