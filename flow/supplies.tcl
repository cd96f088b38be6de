# Buffers from port buffering and repair join the supply nets here, as the grid step saw none of them.
global_connect
