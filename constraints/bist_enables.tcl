# Macro BIST enables

# mbist raises a macro's BIST enable at the edge that puts the BIST's first operation on its bus
# (the clear of address 0 after every core reset and after every run, the first March C- write), and
# the macro takes that operation at the next edge through the pins that the enable selects. The
# macros' Liberty has no check on the enable, so we bound the path from the launching flop to one
# core period less the setup uncertainty, the largest setup time of the selected BIST pins (0.974 ns
# at slow, for slews up to 0.595 ns), the core clock's skew limit of 0.6 ns, which covers the
# macro's clock arriving before the flop's, and 5% on-chip variation on both branches of a tree of
# at most 3.5 ns (0.35 ns).
# The enable falls at the edge after the one that takes the last operation, so it never changes at
# an edge that takes an access and needs no hold bound (a check inside the chip holds the bench to
# this).
set_max_delay -ignore_clock_latency 5.36 -to [get_pins *.u_macro/*_BIST_EN]
