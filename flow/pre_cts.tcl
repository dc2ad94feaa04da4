# Clock tree stage, before the tree
# The SRAM clock gates stay on the register tree with their SRAMs behind
# them, so the tree balances each SRAM clock pin against the flops. Held off
# the tree and joined again afterwards, the SRAMs were clocked 314 ps after
# the flops.

# Clock wires are estimated as M5, where the router takes the tree's trunks.
set_wire_rc -clock -layer M5
