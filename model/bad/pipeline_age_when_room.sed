# AGE is taken while the expire queue has any free entry.
# expect: expire queue overflow
s/^  return expire_count + WAY_COUNT <= EXPIRE_DEPTH;$/  return expire_count < EXPIRE_DEPTH;/
