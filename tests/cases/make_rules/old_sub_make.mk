# the 1.2 layer check as its sub-make was called before: the 1.1 layout's build variable laid over the
# 1.2 build, which gives every 1.1 rule on that variable a second recipe
own-checks-1.2-old:
	@$(MAKE) --no-print-directory full-layers $(r12_check_vars) ECO_TOP_BUILD=$(R12_BUILD)
