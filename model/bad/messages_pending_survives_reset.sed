# A core reset leaves the pending-miss table as it was. The fills owed for
# its keys are discarded while the bank waits for the flush marker, so those
# keys stay pending and every later lookup of them is held without a record.
# expect: liveness property "bank and engine drain" violated
/^rule "core reset"$/,/^end;$/{/^    pending\[k\] := false;$/d;}
