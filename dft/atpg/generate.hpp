// ============================================================================
// generate.hpp: SAT-based test generation for one fault
// ============================================================================

#pragma once

#include "faults.hpp"

#include <ostream>

namespace atpg {

enum class Answer { Test, NoTest, Aborted };

// Care bit on a chain flop's Q net or on a free input port's net
struct Bit {
    int net;
    uint8_t value;
};

class Generator {
public:
    Generator(const Model& model, const Reach& reach);

    // Looks for a test in the frame. With care set (indexed by net, -1 for
    // don't care), the pattern's bits are assumptions. On a test, cube gets
    // the bits of the pattern that the fault needs beyond care.
    Answer generate(const Fault& fault, Frame frame, int conflict_limit, const std::vector<int8_t>* care,
                    std::vector<Bit>* cube);

    // Detection CNF of the frame in DIMACS, with a comment line
    bool write_cnf(const Fault& fault, Frame frame, std::ostream& out, const std::string& comment);

    long long solver_calls = 0;
    long long lift_rejects = 0;

private:
    struct Lit3 {
        int one;
        int zero;
    };

    bool build(const Fault& fault, Frame frame);
    bool encode_fault(const Fault& fault, Frame frame);
    Lit3 source_literal(int net, Frame frame);
    Lit3 encode(uint64_t table, int inputs, const Lit3* values);
    int new_var() { return ++variables_; }
    void clause(std::initializer_list<int> literals);
    void clause(const std::vector<int>& literals);
    const Cover& cover(uint64_t table, int inputs);
    uint64_t simulate_cone(const Fault& fault, Frame frame, const std::vector<int8_t>* care,
                           const std::vector<Bit>& bits, const std::vector<uint64_t>* unknown);
    void lift(const Fault& fault, Frame frame, const std::vector<int8_t>* care, std::vector<Bit>& bits);

    const Model& model_;
    const Reach& reach_;

    // Cone of the current fault
    std::vector<int> faulty_gates_, good_gates_, observed_, sources_;
    std::vector<unsigned> in_good_, in_faulty_, queued_;
    unsigned epoch_ = 0;
    std::vector<std::vector<int>> bucket_;

    // CNF of the current fault
    std::vector<Lit3> good_lit_, bad_lit_;
    std::vector<int> clauses_;
    int clause_count_ = 0;
    int variables_ = 0;
    std::map<std::pair<uint64_t, int>, Cover> covers_;

    // Cone simulation
    std::vector<uint64_t> sim_one_, sim_zero_, bad_one_, bad_zero_;
};

}  // namespace atpg
