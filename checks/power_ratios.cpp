// ============================================================================
// power_ratios.cpp
// Simulation driver that records activity over the bench window
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vpower.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include "verilated_syms.h"

// POWER_BENCH names the top module. Its cycle, window_start and window_end
// counters are public, so they are found by name in its scope.
#define POWER_TEXT(name) #name
#define POWER_SCOPE(name) POWER_TEXT(name)

static const int* counter(VerilatedContext* context, const char* name) {
    const VerilatedScope* scope = context->scopeFind(POWER_SCOPE(POWER_BENCH));
    const VerilatedVar* variable = scope ? scope->varFind(name) : nullptr;
    if (!variable) {
        std::printf("POWER ERROR no public %s in %s\n", name, POWER_SCOPE(POWER_BENCH));
        std::exit(2);
    }
    return static_cast<const int*>(variable->datap());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<Vpower>(context.get(), "");
    const int* cycle_counter = counter(context.get(), "cycle");
    const int* window_start = counter(context.get(), "window_start");
    const int* window_end = counter(context.get(), "window_end");

    std::string saif_path = context->commandArgsPlusMatch("saif=");
    if (saif_path.empty()) {
        std::printf("POWER ERROR no +saif=FILE given\n");
        return 2;
    }
    saif_path = saif_path.substr(6);

    // Recording runs from the rising clk_net edge that makes cycle equal to
    // window_start to the edge that makes it equal to window_end.
    std::unique_ptr<VerilatedSaifC> saif;
    bool done = false;
    int open_cycle = 0;
    uint64_t open_time = 0;
    while (!context->gotFinish()) {
        model->eval();
        const int cycle = *cycle_counter;
        const int start = *window_start;
        const int end = *window_end;
        if (!saif && !done && start >= 0 && cycle >= start) {
            // Verilator counts every bit that is high at the first dump as one
            // toggle. A file opened and closed at that instant holds exactly
            // those counts, which the analysis subtracts.
            VerilatedSaifC initial;
            model->trace(&initial, 99);
            initial.open((saif_path + ".initial").c_str());
            initial.dump(context->time());
            initial.close();

            saif = std::make_unique<VerilatedSaifC>();
            model->trace(saif.get(), 99);
            saif->open(saif_path.c_str());
            open_cycle = cycle;
            open_time = context->time();
        }
        if (saif) {
            saif->dump(context->time());
            if (cycle >= end) {
                saif->close();
                saif.reset();
                done = true;
                std::printf("POWER WINDOW cycles %d %d time_ps %llu %llu\n", open_cycle, cycle,
                            static_cast<unsigned long long>(open_time),
                            static_cast<unsigned long long>(context->time()));
            }
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    if (saif) {
        saif->close();
        std::printf("POWER ERROR the run ended inside its window\n");
    }
    if (!done) std::printf("POWER ERROR no window was recorded\n");
    model->final();
    return 0;
}
