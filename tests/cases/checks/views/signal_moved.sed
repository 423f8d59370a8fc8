# file: handoff.lef
# expect: signal pin data_in moved
s/RECT  7.0 0 7.024 0.096 ;/RECT  7.048 0 7.072 0.096 ;/
