# Port buffers from global placement and the buffers of repair_design join the supply nets here, so that every
# database from global placement on has its supplies connected.
global_connect
