# A miss enters its key in the pending-miss table when its record leaves on
# ft_out, not at C2, so a second lookup of the key can send a second record.
# expect: operation sees a pending-miss table that the serial order does not hold
/^        pending\[c2\.key\] := true;$/d
/^      if message\.kind = MISS then$/a\        pending[message.key] := true;
