# hold repair
set hold_margin 0.1

# Data slews are repaired to 60% of the constraints' bound, since sign-off's extraction read long
# nets up to a quarter slower than the global-route estimate that repair sees.
set slew_margin 40
