# Supplies of the cells that placement added
# Repair buffers, port buffers and scan lockup latches come without supply connections, so the rules from the grid are applied again.
global_connect
