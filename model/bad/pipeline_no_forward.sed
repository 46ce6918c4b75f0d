# C1 always takes the SRAM read data, even when the slot before wrote the set.
# expect: operation sees a line that the serial order does not hold
/^    -- C1 takes the line from the result register/,/^      assert seen/s/^      if result_valid then$/      if false then/
