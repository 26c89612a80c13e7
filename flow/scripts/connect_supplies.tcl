# Port and repair buffers added during placement join the supply nets here, so that the placed
# database has no open supply pin.
global_connect
