# A fill that replaces a valid line sends no eviction record.
# expect: invariant "newest context is held" failed
/^    send_writeback(EVICTION, /d
