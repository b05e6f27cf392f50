# supplies for new cells
global_connect
