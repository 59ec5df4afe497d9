# cells added by this step join the supply nets by the rules stored with the grid
global_connect
