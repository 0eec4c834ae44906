# sim rules
