s/^\*C_UNIT .*/*C_UNIT 2 PF/
