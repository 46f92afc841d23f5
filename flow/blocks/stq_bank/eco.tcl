# Bank ECO steps on the routed database: none yet
