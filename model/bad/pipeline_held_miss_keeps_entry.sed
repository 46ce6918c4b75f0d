# A lookup that misses without a record (key already pending or table full)
# never gives back its outbound reservation. Each one leaks an entry until
# the bank stops issuing. An input queue of one entry shows it sooner.
# expect: liveness property "bank drains" violated
s/^      if c2\.operation != AGE then$/      if c2.operation != AGE \& (c2.operation != LOOKUP | c2.write | c2.send) then/
s/^  INPUT_DEPTH: 2;$/  INPUT_DEPTH: 1;/
