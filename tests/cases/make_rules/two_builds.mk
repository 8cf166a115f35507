# the 1.3 top's build folder laid over the folder of its place and route, which gives the rules of
# both on that folder a second recipe
top-1.3-over-pnr:
	@$(MAKE) --no-print-directory top-1.3 R13_PNR=$(R13_BUILD) TOP_BUILD=$(R13_BUILD)
