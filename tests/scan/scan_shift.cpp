#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <memory>
#include <string>

#include "verilated.h"

// The top is the core unless the build names another (SHIFT_TOP, and
// SHIFT_PCLK where the top has a second clock).
#ifndef SHIFT_TOP
#define SHIFT_TOP Vmti_core
#endif
#define SHIFT_QUOTE(name) #name
#define SHIFT_HEADER(name) SHIFT_QUOTE(name.h)
#include SHIFT_HEADER(SHIFT_TOP)

template <typename Top>
static void drive_clocks(Top& top, int level) {
    top.clk = level;
#ifdef SHIFT_PCLK
    top.pclk = level;
#endif
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::cerr << "usage: scan_shift_sim STIMULUS TRACE [+verilator+...]\n";
        return 2;
    }
    std::ifstream stimulus(argv[1]);
    std::ofstream trace(argv[2]);
    if (!stimulus || !trace) {
        std::cerr << "cannot open " << argv[1] << " or " << argv[2] << "\n";
        return 2;
    }
    auto core = std::make_unique<SHIFT_TOP>(context.get());

    // Functional inputs keep their random start values, so the data path plays no part.
    core->scan_en = 1;
    drive_clocks(*core, 0);
    core->eval();

    // SHIFT
    // Each cycle the bits go onto scan_in with the clock low, scan_out is
    // read just before the rising edge, and the edge shifts every chain.
    std::string line;
    long cycles = 0;
    while (std::getline(stimulus, line)) {
        if (line.empty())
            continue;
        unsigned long bits = 0;
        for (size_t i = 0; i < line.size(); ++i) {
            if (line[i] != '0' && line[i] != '1') {
                std::cerr << "bad stimulus line " << cycles << "\n";
                return 2;
            }
            if (line[i] == '1')
                bits |= 1ul << i;
        }
        core->scan_in = bits;
        drive_clocks(*core, 0);
        core->eval();
        context->timeInc(5);
        unsigned long out = core->scan_out;
        for (size_t i = 0; i < line.size(); ++i)
            trace << ((out >> i) & 1 ? '1' : '0');
        trace << '\n';
        drive_clocks(*core, 1);
        core->eval();
        context->timeInc(5);
        ++cycles;
    }
    core->final();
    std::cout << "shifted " << cycles << " cycles\n";
    return 0;
}
