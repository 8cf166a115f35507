# hold repair
set hold_margin 0.1
