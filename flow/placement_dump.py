# nextpnr-ecp5 --pre-route script: every placed cell with its bel, so that a seed that does
# not route still has its placement drawn and its congested tiles named
import os

with open(os.environ["PLACEMENT_DUMP"], "w") as dump:
    for name, cell in ctx.cells:
        if cell.bel is not None:
            dump.write("%s %s %s\n" % (name, cell.type, cell.bel))
