# buffers added by placement and repair join the supply nets by the rules the grid stored
global_connect
