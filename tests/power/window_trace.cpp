#include <cmath>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// WINDOWS
// One line a window: name, start and end in ns. Each window is written to DIR/NAME.saif with its
// own time base, so that the file's duration is the window's length and not the time since 0.
struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
};

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

static std::vector<Window> read_windows(const std::string& path, double ticks_per_ns) {
    std::vector<Window> windows;
    std::ifstream stream(path);
    if (!stream) {
        std::fprintf(stderr, "window_trace: cannot read %s\n", path.c_str());
        std::exit(2);
    }
    std::string line;
    while (std::getline(stream, line)) {
        std::istringstream fields(line);
        Window window;
        double start_ns;
        double end_ns;
        if (!(fields >> window.name >> start_ns >> end_ns)) continue;
        window.start = static_cast<uint64_t>(std::llround(start_ns * ticks_per_ns));
        window.end = static_cast<uint64_t>(std::llround(end_ns * ticks_per_ns));
        if (window.end <= window.start || (!windows.empty() && window.start < windows.back().end)) {
            std::fprintf(stderr, "window_trace: window %s is empty or overlaps the one before\n",
                         window.name.c_str());
            std::exit(2);
        }
        windows.push_back(window);
    }
    return windows;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};

    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string list = plusarg(context.get(), "windows");
    const std::string folder = plusarg(context.get(), "saif_dir");
    const std::string scope = plusarg(context.get(), "trace_scope");
    std::vector<Window> windows;
    if (!list.empty()) windows = read_windows(list, ticks_per_ns);
    size_t next = 0;
    std::unique_ptr<VerilatedSaifC> trace;
    uint64_t base = 0;

    // EVENT LOOP
    // Values after the last evaluation hold until the next time slot, so a window opens or
    // closes at its exact time between two slots.
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (trace) trace->dump(now - base);
        if (!top->eventsPending()) break;
        const uint64_t coming = top->nextTimeSlot();
        while (next < windows.size()) {
            const Window& window = windows[next];
            if (!trace && window.start < coming) {
                trace.reset(new VerilatedSaifC);
                if (!scope.empty()) trace->dumpvars(1000, scope);
                top->trace(trace.get(), 99);
                trace->open((folder + "/" + window.name + ".saif").c_str());
                base = window.start;
                trace->dump(0);
            }
            if (trace && window.end <= coming) {
                trace->dump(window.end - base);
                trace->close();
                trace.reset();
                const std::string path = folder + "/" + window.name + ".saif";
                std::ifstream written(path);
                if (!written || written.peek() == std::ifstream::traits_type::eof()) {
                    std::fprintf(stderr, "window_trace: no activity written to %s\n", path.c_str());
                    return 4;
                }
                std::printf("SAIF %s %.3f %.3f ns\n", window.name.c_str(), window.start / ticks_per_ns,
                            window.end / ticks_per_ns);
                next++;
                continue;
            }
            break;
        }
        context->time(coming);
    }
    top->final();

    // A window that the run never reached leaves no file, and the run fails.
    if (next < windows.size()) {
        std::fprintf(stderr, "window_trace: the run ended before window %s\n", windows[next].name.c_str());
        return 3;
    }
    return 0;
}
