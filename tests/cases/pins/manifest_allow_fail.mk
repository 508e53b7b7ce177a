DEVICE = --85k
PACKAGE = CABGA554
SPEED = 7
NEXTPNR_FLAGS = $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --seed 1 --timing-allow-fail

build/tile.config: build/tile.json
	nextpnr-ecp5 $(NEXTPNR_FLAGS) --json $< --lpf constraints/pins.lpf \
		--lpf constraints/clocks.lpf --textcfg $@
