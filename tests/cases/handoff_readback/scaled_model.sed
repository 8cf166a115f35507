s/time_unit : "1ns";/time_unit : "100ps";/
