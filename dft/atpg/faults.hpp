// ============================================================================
// faults.hpp: stuck-at fault list, collapsing and structural classes
// ============================================================================

#pragma once

#include "simulate.hpp"

namespace atpg {

struct FaultList {
    std::vector<Fault> faults;            // uncollapsed, cell by cell, pin by pin
    std::vector<int> representatives;     // collapsed list
    std::vector<std::vector<int>> stem_faults;   // output faults of each net's driver
};

FaultList build_faults(const Model& model);

std::string pin_name(const Model& model, const Fault& fault);

// Nets from which some observation point of the frame can be reached
struct Reach {
    std::vector<uint8_t> capture;         // output ports and next states
    std::vector<uint8_t> memory;          // memory inputs
};

Reach observability(const Model& model);

bool fault_reaches(const Model& model, const Reach& reach, const Fault& fault, bool memory);

struct ScanPath {
    std::vector<uint8_t> inversion;       // odd inversion count from the previous flop
    std::vector<std::string> problems;
};

// Classes found without test generation (UT, UU and DI)
ScanPath classify_structural(const Model& model, FaultList& list, const Reach& reach, int threads);

}  // namespace atpg
