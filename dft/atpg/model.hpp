// ============================================================================
// model.hpp: capture-frame model of a full-scan netlist
// ============================================================================

#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace atpg {

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// ----------------------------------------------------------------------------
// Netlist as read
// ----------------------------------------------------------------------------

enum class CellKind { Comb, Tie0, Tie1, ScanFlop, ClockGate };

struct CellType {
    std::string name;
    CellKind kind = CellKind::Comb;
    std::string output;
    std::vector<std::string> inputs;
    uint64_t table = 0;
};

struct Cell {
    std::string instance;
    int type = -1;
    std::string unit;
    std::vector<int> input_nets;   // in the order of the type's inputs, -1 unconnected
    int output_net = -1;
};

struct Macro {
    std::string instance;
    std::string type;
    std::vector<std::pair<std::string, int>> inputs;
    std::vector<std::pair<std::string, int>> outputs;
};

struct Port {
    std::string name;
    bool input = true;
    int net = -1;
};

struct Chain {
    int index = 0;
    std::string scan_in;
    std::string scan_out;
    std::vector<int> cells;        // from scan_in to scan_out
};

struct Netlist {
    std::string top;
    std::string source;
    std::vector<CellType> types;
    std::map<std::string, int> type_index;
    std::vector<std::string> net_names;
    std::vector<Cell> cells;       // indexed by cell id
    std::vector<Macro> macros;
    std::vector<Port> ports;
    std::vector<Chain> chains;
};

Netlist read_circuit(const std::string& path);

// ----------------------------------------------------------------------------
// Protocol
// ----------------------------------------------------------------------------

// A port's value in a frame is 0, 1, PortFree where the pattern sets it or
// PortUnknown where nothing drives it to a known value.
enum : int { PortFree = -1, PortUnknown = -2 };

struct Protocol {
    std::string clock;
    std::vector<std::string> clocks;
    std::string scan_enable;
    std::string reset;
    std::map<std::string, int> held;
    std::map<std::string, int> shift;
    std::map<std::string, int> capture;
    std::map<std::string, int> reset_capture;
    std::vector<std::string> free_capture;
};

Protocol read_protocol(const std::string& path);

// ----------------------------------------------------------------------------
// Capture frame
// ----------------------------------------------------------------------------

enum class Source { None, Port, State, Unknown, Zero, One };

// Frames of the frame model. Relaxed frames free the constrained pins
// and make the memories' outputs controllable and their inputs observable.
enum Frame { FrameCapture, FrameReset, FrameShift, FrameMemory, FramePins, FrameAll, FrameCount };

struct Gate {
    int output = -1;
    std::vector<int> inputs;
    uint64_t table = 0;
    int cover = -1;
    int cell = -1;
    int level = 0;
};

struct Cube {
    uint8_t mask = 0;
    uint8_t value = 0;
};

struct Cover {
    std::vector<Cube> on;
    std::vector<Cube> off;
};

struct Model {
    Netlist netlist;
    Protocol protocol;

    int net_count = 0;
    std::vector<std::string> names;
    std::vector<int> driver;                   // gate index, -1 for a source
    std::vector<Source> source;
    std::vector<int> source_index;             // port index or chain flop number
    std::vector<uint8_t> clock_net;
    std::vector<std::vector<std::pair<int, int>>> fanout;   // (gate, position)

    std::vector<Gate> gates;                   // in level order
    std::vector<int> order;                    // gates sorted by level
    int max_level = 0;

    std::vector<Cover> covers;
    std::map<std::pair<uint64_t, int>, int> cover_index;

    // Chain flops
    std::vector<int> flop_cell;                // chain flop number -> cell
    std::vector<int> flop_chain;
    std::vector<int> flop_position;
    std::vector<int> flop_next;                // next-state net
    std::vector<int> cell_flop;                // cell -> chain flop number or -1
    std::vector<int> cell_gate;                // cell -> gate modelling it or -1

    // Observation
    std::vector<uint8_t> output_port_net;
    std::vector<uint8_t> memory_input_net;
    std::vector<uint8_t> next_net;
    std::vector<int> observe_capture;          // output port nets and next-state nets
    std::vector<int> observe_memory;           // memory input nets

    // Port frames
    std::vector<int> port_of_net;
    std::vector<std::vector<int>> frame_port;  // [frame][port]
    std::vector<int> free_ports;               // ports a capture pattern sets

    std::vector<std::string> warnings;
    int undriven = 0;
    int multidriven = 0;
    int clock_data_pins = 0;
};

void build_model(Model& model);

int cover_for(Model& model, uint64_t table, int inputs);
Cover prime_cover(uint64_t table, int inputs);

}  // namespace atpg
