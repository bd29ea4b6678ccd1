# A lookup without credit room may join or take the reserved entry. The
# invariant on the reserved entry is removed, so progress must find it.
s/^  return with_room | e < OPEN;/  return true;/
/^invariant "reserved entry waits only on credited ports"/,/endforall;$/d
