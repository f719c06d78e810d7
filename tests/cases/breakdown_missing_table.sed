# expect: breakdown: missing input
d
