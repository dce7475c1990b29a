#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vuop_cache_tb.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  const std::string match = context->commandArgsPlusMatch(name);
  const std::string prefix = std::string("+") + name;
  return match.size() > prefix.size() ? match.substr(prefix.size()) : std::string();
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vuop_cache_tb> top{new Vuop_cache_tb{context.get(), ""}};

  // window in ns, taken from the same run without a trace
  const std::string file = plusarg(context.get(), "power_saif=");
  const std::string from_text = plusarg(context.get(), "power_from_ns=");
  const std::string to_text = plusarg(context.get(), "power_to_ns=");
  const bool wanted = !file.empty();
  if (wanted && (from_text.empty() || to_text.empty())) {
    std::fprintf(stderr, "power trace: +power_saif needs +power_from_ns and +power_to_ns\n");
    return 2;
  }
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from = wanted ? std::llround(std::atof(from_text.c_str()) * ticks_per_ns) : 0;
  const uint64_t to = wanted ? std::llround(std::atof(to_text.c_str()) * ticks_per_ns) : 0;
  if (wanted && to <= from) {
    std::fprintf(stderr, "power trace: empty window\n");
    return 2;
  }

  // Each trace keeps its own time from the window's start, so that the
  // duration and the high times cover the window alone. The writer counts a
  // toggle for every bit that is high when it opens, so a second trace holds
  // just that first state, and the runner subtracts it.
  VerilatedSaifC start;
  VerilatedSaifC saif;
  if (wanted) {
    top->trace(&start, 99);
    top->trace(&saif, 99);
  }
  bool tracing = false;
  bool written = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (tracing)
      saif.dump(now - from);
    if (!top->eventsPending())
      break;
    const uint64_t next = top->nextTimeSlot();

    // toggles at the start time are left out, and those at the end time kept
    if (wanted && !tracing && !written && now <= from && next > from) {
      start.open((file + ".start").c_str());
      start.dump(0);
      start.close();
      saif.open(file.c_str());
      saif.dump(0);
      tracing = true;
    }
    if (tracing && next > to) {
      if (now < to)
        saif.dump(to - from);
      saif.close();
      tracing = false;
      written = true;
      std::printf("POWER SAIF from %s ns to %s ns\n", from_text.c_str(), to_text.c_str());
    }
    context->time(next);
  }
  top->final();

  if (wanted && !written) {
    std::printf("POWER SAIF incomplete, the run ended before %s ns\n", to_text.c_str());
    return 1;
  }
  return 0;
}
