# port buffers come after the grid, so their supply pins join it here
global_connect
