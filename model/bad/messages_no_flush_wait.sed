# After the sweep the bank runs at once instead of waiting for the flush
# marker, so fills owed from before the reset reach it.
# expect: fill of a key that is not pending
s/^  phase := FLUSH_WAIT;$/  phase := RUNNING;/
