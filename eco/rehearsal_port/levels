port_west
saponite
