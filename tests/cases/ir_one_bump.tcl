# Bad input for the top's IR check: each rail is fed from its first bump alone, the three points
# under one pad in the southwest corner.
foreach net {VDD VSS} {
    set sources($net) [lrange $sources($net) 0 2]
}
