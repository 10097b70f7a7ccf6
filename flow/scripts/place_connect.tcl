# SUPPLY CONNECTIONS
# Buffers from repair_design and timing repair come without supply nets.
global_connect
