# A tentative lookup that misses holds the lookup register
s/^  return lookup.valid \& lookup.room \& !hit_found() \& !free_found(true);/  return lookup.valid \& !hit_found() \& !free_found(lookup.room);/
