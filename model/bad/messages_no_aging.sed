# AGE never marks a line, so no expiry is ever made.
# expect: cover "both ways expiring" not hit
/^        line\[w\]\.expiring := true;$/d
