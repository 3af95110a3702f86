// Bench runner that records SAIF activity in a window, so the bench itself writes no file
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include VM_HARNESS_HEADER

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<VM_HARNESS_CLASS>(context.get());

    // Each match is copied at once, since the context reuses its buffer.
    auto plusarg = [&](const char* name) {
        const std::string match = context->commandArgsPlusMatch(name);
        const auto equals = match.find('=');
        return equals == std::string::npos ? std::string() : match.substr(equals + 1);
    };
    const std::string from_text = plusarg("activity_from_ns=");
    const std::string to_text = plusarg("activity_to_ns=");
    const std::string file = plusarg("activity_file=");
    const bool recording = !from_text.empty() && !to_text.empty() && !file.empty();
    // the bench's time unit is the picosecond
    const uint64_t from = recording ? uint64_t(std::atof(from_text.c_str()) * 1000.0) : 0;
    const uint64_t to = recording ? uint64_t(std::atof(to_text.c_str()) * 1000.0) : 0;

    auto trace = std::make_unique<VerilatedSaifC>();
    bench->trace(trace.get(), 99);
    bool open = false;
    bool done = false;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (recording && !open && !done && now >= from) {
            trace->open(file.c_str());
            open = true;
        }
        if (open) trace->dump(now);
        if (!bench->eventsPending()) break;
        uint64_t next = bench->nextTimeSlot();
        if (open && next >= to) {
            trace->dump(to);
            trace->close();
            open = false;
            done = true;
        }
        context->time(next);
    }
    if (open) trace->close();
    bench->final();
    if (recording && !done) {
        std::fprintf(stderr, "activity window not reached before the bench ended\n");
        return 2;
    }
    return 0;
}
