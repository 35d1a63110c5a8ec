saponite
