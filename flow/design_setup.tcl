# Cells the stages must not use or resize

# The clock gates and synchronizer flops come from the RTL as kit cells.
# Making their masters dont_use keeps the resizer from swapping them, while
# the nets into them can still be buffered, which set_dont_touch forbids.
set_dont_use [concat $::env(DONT_USE) ICG*_ASAP7* DFFHQN*_ASAP7* DFFASRHQN*_ASAP7*]
