# A waiting AGE never gives its slot to an EXPIRE.
# expect: cover "EXPIRE ahead of a waiting lookup" not hit
s/^  if age_request & expire_count > 0 & outbound_free() then$/  if false then/
