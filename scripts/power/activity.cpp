#include <dirent.h>
#include <fcntl.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower.h"

// The trace writer keeps its file open from open() and writes it whole at
// close(). A child process that closes it would write into the parent's file,
// so the child first points that descriptor at a file of its own.
static bool redirect_trace(const std::string& from, const std::string& to) {
    char wanted[PATH_MAX];
    if (!realpath(from.c_str(), wanted)) return false;
    DIR* folder = opendir("/proc/self/fd");
    if (!folder) return false;
    int found = -1;
    while (dirent* entry = readdir(folder)) {
        char link[64];
        char target[PATH_MAX];
        std::snprintf(link, sizeof link, "/proc/self/fd/%s", entry->d_name);
        ssize_t length = readlink(link, target, sizeof target - 1);
        if (length <= 0) continue;
        target[length] = '\0';
        if (std::strcmp(target, wanted) == 0) found = std::atoi(entry->d_name);
    }
    closedir(folder);
    if (found < 0) return false;
    int file = open(to.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    if (file < 0) return false;
    dup2(file, found);
    close(file);
    return true;
}

static std::vector<double> parse_times(const char* text) {
    std::vector<double> times;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ',')) {
        if (!item.empty()) times.push_back(std::stod(item));
    }
    std::sort(times.begin(), times.end());
    return times;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<Vpower>(context.get());

    // SNAPSHOTS
    // Each snapshot holds the counts from the trace's start to its time, so a
    // window's counts are the difference of two snapshots.
    const char* prefix_arg = context->commandArgsPlusMatch("power_saif=");
    const char* times_arg = context->commandArgsPlusMatch("power_at_ns=");
    std::string prefix = *prefix_arg ? std::string(prefix_arg).substr(std::strlen("+power_saif=")) : "";
    std::vector<double> times = *times_arg ? parse_times(times_arg + std::strlen("+power_at_ns=")) : std::vector<double>{};
    if (!times.empty() && prefix.empty()) {
        std::fprintf(stderr, "power: snapshots need +power_saif=PREFIX\n");
        return 2;
    }
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::vector<uint64_t> ticks;
    for (double time : times) ticks.push_back(static_cast<uint64_t>(std::llround(time * ticks_per_ns)));

    // The trace opens 100 ns ahead of the first snapshot. Its first dump
    // counts a toggle on every net that is high, and the subtraction removes it.
    const uint64_t lead = static_cast<uint64_t>(100 * ticks_per_ns);
    const uint64_t first = ticks.empty() ? 0 : ticks.front();
    const uint64_t opening = first > lead ? first - lead : 0;
    const std::string running = prefix + "_running.saif";
    VerilatedSaifC trace;
    if (!ticks.empty()) model->trace(&trace, 99);

    bool tracing = false;
    size_t next = 0;
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (!tracing && next == 0 && !ticks.empty() && now >= opening) {
            trace.open(running.c_str());
            tracing = true;
        }
        model->eval();
        if (tracing) trace.dump(now);

        if (next < ticks.size() && now == ticks[next]) {
            std::ostringstream name;
            name << prefix << "_" << std::llround(times[next]) << ".saif";
            if (next + 1 == ticks.size()) {
                trace.close();
                std::rename(running.c_str(), name.str().c_str());
                tracing = false;
            } else {
                std::fflush(nullptr);
                pid_t child = fork();
                if (child == 0) {
                    if (!redirect_trace(running, name.str())) _exit(3);
                    trace.close();
                    _exit(0);
                }
                int status = 0;
                waitpid(child, &status, 0);
                if (child < 0 || !WIFEXITED(status) || WEXITSTATUS(status) != 0) {
                    std::fprintf(stderr, "power: snapshot %s was not written\n", name.str().c_str());
                    return 3;
                }
            }
            std::printf("power: snapshot at %.0f ns\n", times[next]);
            ++next;
        }

        if (!model->eventsPending()) break;
        uint64_t step = model->nextTimeSlot();
        if (next < ticks.size() && step > ticks[next]) step = ticks[next];
        context->time(step);
    }
    model->final();

    if (next < ticks.size()) {
        std::fprintf(stderr, "power: the run ended at %.0f ns, before the snapshot at %.0f ns\n",
                     context->time() / ticks_per_ns, times[next]);
        return 3;
    }
    return 0;
}
