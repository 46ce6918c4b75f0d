# The engine may take any queued record, so a miss can leave ahead of the
# write-back of its key.
# expect: miss record overtakes the write-back of its key
s/^    slot = 0 & slot < outbound_count$/    slot < outbound_count/
