# Top ECO steps on the routed database: none
