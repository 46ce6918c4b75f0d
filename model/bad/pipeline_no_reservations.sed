# Operations issue while the outbound queue has a free entry, without
# counting the records that operations in flight will send.
# expect: record meets a full outbound queue
s/^  return outbound_count + outbound_reserved < OUTBOUND_DEPTH;$/  return outbound_count < OUTBOUND_DEPTH;/
