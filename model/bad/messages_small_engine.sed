# The engine holds ft_out off while its fill buffer, which it shares with the
# other banks, is full, and that buffer has room for one fill of this bank
# instead of a full pending-miss table. A fill of this bank then blocks ft_in
# while the bank's queued fill waits for an outbound entry behind a miss.
# expect: liveness property "bank and engine drain" violated
s/^  ENGINE_FILLS: PENDING_SIZE + OTHER_FILLS;$/  ENGINE_FILLS: 1 + OTHER_FILLS;/
