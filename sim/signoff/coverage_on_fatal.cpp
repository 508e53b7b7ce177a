// A failing test ends in $fatal, which would leave no coverage file. The coverage build
// replaces the fatal handler so that the data of the run is written before the exit.
#include "verilated.h"
#include "verilated_cov.h"

#include <cstdlib>

void vl_fatal(const char* filename, int linenum, const char* hier, const char* msg) {
    (void)hier;
    VerilatedContext* const contextp = Verilated::threadContextp();
    contextp->gotError(true);
    contextp->gotFinish(true);
    if (filename && filename[0])
        VL_PRINTF("%%Error: %s:%d: %s\n", filename, linenum, msg);
    else
        VL_PRINTF("%%Error: %s\n", msg);
    Verilated::runFlushCallbacks();
    contextp->coveragep()->write();
    Verilated::runExitCallbacks();
    std::exit(1);
}
