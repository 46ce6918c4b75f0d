# EXPIRE sends its record but leaves the line valid.
# expect: invariant "one holder per key" failed
/^    send_writeback(EXPIRY, /{n;/^    clear_line(w);$/d;}
