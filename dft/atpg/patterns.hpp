// ============================================================================
// patterns.hpp: scan patterns, fill and the pattern file
// ============================================================================

#pragma once

#include "simulate.hpp"

#include <ostream>

namespace atpg {

enum class Kind { Chain, Capture, Reset };

const char* kind_name(Kind kind);

struct Pattern {
    Kind kind = Kind::Capture;
    std::vector<uint8_t> state;        // per chain flop
    std::vector<uint8_t> port;         // per port, free ports only matter
};

// Care bits of a pattern under construction, per net (-1 = don't care)
using CareBits = std::vector<int8_t>;

enum class Fill { Random, Adjacent };

Pattern fill_pattern(const Model& model, const CareBits& care, Fill fill, uint64_t seed, int number);

Pattern chain_test(const Model& model);
Pattern reset_test(const Model& model);

Frame frame_of(Kind kind);

// Good values of up to 64 patterns of one kind, lane i = patterns[first + i]
void simulate_patterns(const Model& model, const std::vector<Pattern>& patterns, size_t first, size_t count,
                       Planes& good);

struct PatternHeader {
    std::string fill;
    uint64_t seed = 0;
};

void write_patterns(const Model& model, const std::vector<Pattern>& patterns, const PatternHeader& header,
                    std::ostream& out);

std::vector<Pattern> read_patterns(const Model& model, const std::string& path);

}  // namespace atpg
