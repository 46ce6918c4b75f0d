# No pending-miss table, as before DR-1: every miss sends a record and every
# fill is installed, so a late fill can bring back an old context.
# expect: invariant "cached context is the newest" failed
s/^       & !pending\[k\] & pending_count() < PENDING_SIZE then$/       then/
s/^    if pending\[f\.key\] then$/    if true then/
