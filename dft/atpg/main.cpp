// ============================================================================
// main.cpp: stuck-at test generation, fault and good simulation
// ============================================================================

#include "generate.hpp"
#include "patterns.hpp"

#include <sys/stat.h>

#include <cerrno>
#include <chrono>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <sstream>

using namespace atpg;

namespace {

// Patterns are built 64 at a time from 64 fault pools, whatever the thread
// count, so that the result does not depend on it.
constexpr int Slots = 64;

struct Options {
    std::string command, circuit, protocol, out, patterns, faults;
    Fill fill = Fill::Random;
    std::string fill_name = "random";
    uint64_t seed = 1;
    int threads = 1;
    int abort_limit = 1000;
    int relaxed_limit = 10000;
    int merge_tries = 64;
    bool reverse = true;
    bool retry = true;
};

[[noreturn]] void usage()
{
    std::cerr << "usage: atpg run CIRCUIT PROTOCOL OUT [--fill random|adjacent] [--seed N] [--threads N]\n"
                 "                 [--abort N] [--abort-relaxed N] [--merge N] [--no-reverse] [--no-retry]\n"
                 "       atpg sim CIRCUIT PROTOCOL PATTERNS [--faults FAULTS.tsv] [--threads N]\n"
                 "       atpg good CIRCUIT PROTOCOL PATTERNS\n";
    std::exit(2);
}

Options parse(int argc, char** argv)
{
    Options options;
    std::vector<std::string> words;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() {
            if (i + 1 >= argc)
                usage();
            return std::string(argv[++i]);
        };
        auto number = [&]() {
            std::string text = value();
            try {
                return std::stoll(text);
            } catch (...) {
                throw Failure("option " + arg + " needs a number, got '" + text + "'");
            }
        };
        if (arg == "--fill") {
            options.fill_name = value();
            if (options.fill_name == "random")
                options.fill = Fill::Random;
            else if (options.fill_name == "adjacent")
                options.fill = Fill::Adjacent;
            else
                throw Failure("unknown fill '" + options.fill_name + "'");
        } else if (arg == "--seed")
            options.seed = (uint64_t)number();
        else if (arg == "--threads")
            options.threads = (int)number();
        else if (arg == "--abort")
            options.abort_limit = (int)number();
        else if (arg == "--abort-relaxed")
            options.relaxed_limit = (int)number();
        else if (arg == "--merge")
            options.merge_tries = (int)number();
        else if (arg == "--no-reverse")
            options.reverse = false;
        else if (arg == "--no-retry")
            options.retry = false;
        else if (arg == "--faults")
            options.faults = value();
        else if (arg.rfind("--", 0) == 0)
            throw Failure("unknown option " + arg);
        else
            words.push_back(arg);
    }
    if (words.size() != 4 || options.threads < 1)
        usage();
    options.command = words[0];
    options.circuit = words[1];
    options.protocol = words[2];
    if (options.command == "run")
        options.out = words[3];
    else
        options.patterns = words[3];
    return options;
}

void load(Model& model, const Options& options)
{
    model.netlist = read_circuit(options.circuit);
    model.protocol = read_protocol(options.protocol);
    build_model(model);
}

std::string fault_name(const Model& model, const Fault& fault)
{
    return model.netlist.cells[fault.cell].instance + " " + pin_name(model, fault) + " " +
           std::to_string(fault.value);
}

void make_folder(const std::string& path)
{
    for (size_t slash = path.find('/', 1); ; slash = path.find('/', slash + 1)) {
        std::string prefix = path.substr(0, slash);
        if (mkdir(prefix.c_str(), 0777) != 0 && errno != EEXIST)
            throw Failure("cannot create folder " + prefix);
        if (slash == std::string::npos)
            break;
    }
}

// ============================================================================
// Fault simulation of a pattern list
// ============================================================================

// First detecting pattern of every listed fault, -1 where none detects it.
// Chain patterns are skipped, because their faults form the DI class.
std::vector<int> first_detection(const Model& model, const std::vector<Fault>& faults, const std::vector<int>& list,
                                 const std::vector<Pattern>& patterns, size_t begin, int threads)
{
    std::vector<int> first(list.size(), -1);
    std::vector<FaultSimulator> simulators;
    for (int t = 0; t < threads; ++t)
        simulators.emplace_back(model);
    std::vector<int> open(list.size());
    for (size_t i = 0; i < list.size(); ++i)
        open[i] = (int)i;

    Planes good;
    size_t index = begin;
    while (index < patterns.size() && !open.empty()) {
        size_t count = 0;
        while (index + count < patterns.size() && count < 64 && patterns[index + count].kind == patterns[index].kind)
            ++count;
        if (patterns[index].kind == Kind::Chain) {
            index += count;
            continue;
        }
        simulate_patterns(model, patterns, index, count, good);
        uint64_t lanes = count == 64 ? ~0ull : ((1ull << count) - 1);
        bool ports = patterns[index].kind == Kind::Capture;
        parallel_for((int)open.size(), threads, [&](int i, int thread) {
            uint64_t hit = simulators[thread].detect(faults[list[open[i]]], good, lanes, ports);
            if (hit)
                first[open[i]] = (int)(index + __builtin_ctzll(hit));
        });
        std::vector<int> still;
        for (int i : open)
            if (first[i] < 0)
                still.push_back(i);
        open.swap(still);
        index += count;
    }
    return first;
}

// ============================================================================
// Test generation run
// ============================================================================

// Detection CNF of a redundancy candidate, for the proof
bool write_redundancy(Generator& generator, const Model& model, const Fault& fault, int index, const std::string& out)
{
    std::ofstream cnf(out + "/cnf/" + std::to_string(index) + ".cnf");
    std::string comment = "fault " + std::to_string(index) + " " + fault_name(model, fault) +
                          ", detection with every constraint relaxed";
    return cnf && generator.write_cnf(fault, FrameAll, cnf, comment) && cnf.good();
}

struct SlotResult {
    std::vector<Bit> care;
    std::vector<int> targets;
    std::vector<std::pair<int, FaultClass>> classes;
    int both_relaxations = 0;
    int aborted_capture = 0;
    int aborted_relaxed = 0;
};

int run(const Options& options)
{
    auto start = std::chrono::steady_clock::now();
    Model model;
    load(model, options);
    FaultList list = build_faults(model);
    auto& faults = list.faults;
    Reach reach = observability(model);
    ScanPath path = classify_structural(model, list, reach, options.threads);
    std::cerr << "atpg: " << model.gates.size() << " gates, " << model.flop_cell.size() << " chain flops, "
              << faults.size() << " faults, " << list.representatives.size() << " collapsed\n";

    make_folder(options.out);
    make_folder(options.out + "/cnf");

    std::vector<Pattern> patterns = {chain_test(model), reset_test(model)};

    // Reset capture
    std::vector<int> open;
    for (int f : list.representatives)
        if (faults[f].cls == Open)
            open.push_back(f);
    {
        std::vector<int> hit = first_detection(model, faults, open, patterns, 1, options.threads);
        for (size_t i = 0; i < open.size(); ++i)
            if (hit[i] >= 0) {
                faults[open[i]].cls = DT;
                faults[open[i]].pattern = hit[i];
            }
    }

    // Capture patterns, 64 per round
    std::vector<Generator> generators;
    for (int t = 0; t < options.threads; ++t)
        generators.emplace_back(model, reach);
    int both_relaxations = 0, aborted_capture = 0, aborted_relaxed = 0;
    int rejected = 0;
    std::vector<CareBits> slot_care(Slots, CareBits(model.net_count, -1));

    // A second pass gives the aborted faults ten times the conflict limits
    int round = 0;
    int retried = 0;
    bool second_pass = false;
    int capture_limit = options.abort_limit;
    int relaxed_limit = options.relaxed_limit;
    while (true) {
        std::vector<int> targets;
        for (int f : list.representatives)
            if (faults[f].cls == Open)
                targets.push_back(f);
        if (targets.empty() && !second_pass && options.retry) {
            for (int f : list.representatives)
                if (faults[f].cls == AB) {
                    faults[f].cls = Open;
                    targets.push_back(f);
                }
            second_pass = true;
            retried = (int)targets.size();
            capture_limit = options.abort_limit * 10;
            relaxed_limit = options.relaxed_limit * 10;
            aborted_capture = aborted_relaxed = rejected = 0;
        }
        if (targets.empty())
            break;

        // Neighbouring faults tend to need opposite values of the same
        // flops, so the pools take them in a shuffled order
        uint64_t state = options.seed * 0x9E3779B97F4A7C15ull + (uint64_t)round;
        for (size_t i = targets.size(); i > 1; --i) {
            state = state * 6364136223846793005ull + 1442695040888963407ull;
            std::swap(targets[i - 1], targets[(state >> 33) % i]);
        }

        std::vector<SlotResult> results(Slots);
        parallel_for(Slots, options.threads, [&](int slot, int thread) {
            Generator& generator = generators[thread];
            SlotResult& result = results[slot];
            CareBits& care = slot_care[slot];
            bool primary = false;
            int tries = 0;
            std::vector<Bit> cube;
            for (size_t i = slot; i < targets.size(); i += Slots) {
                const Fault& fault = faults[targets[i]];
                if (!primary) {
                    Answer answer = generator.generate(fault, FrameCapture, capture_limit, nullptr, &cube);
                    if (answer == Answer::Aborted) {
                        result.classes.emplace_back(targets[i], AB);
                        ++result.aborted_capture;
                        continue;
                    }
                    if (answer == Answer::Test) {
                        primary = true;
                        for (const Bit& bit : cube) {
                            care[bit.net] = (int8_t)bit.value;
                            result.care.push_back(bit);
                        }
                        result.targets.push_back(targets[i]);
                        continue;
                    }

                    // No test under the protocol, so find the relaxation that allows one
                    FaultClass cls;
                    Answer all = generator.generate(fault, FrameAll, relaxed_limit, nullptr, nullptr);
                    if (all == Answer::NoTest)
                        cls = write_redundancy(generator, model, fault, targets[i], options.out) ? URC : AB;
                    else if (all == Answer::Aborted) {
                        cls = AB;
                        ++result.aborted_relaxed;
                    }
                    else if (generator.generate(fault, FrameMemory, relaxed_limit, nullptr, nullptr)
                             == Answer::Test)
                        cls = UB;
                    else if (generator.generate(fault, FramePins, relaxed_limit, nullptr, nullptr)
                             == Answer::Test)
                        cls = UC;
                    else {
                        cls = UC;
                        ++result.both_relaxations;
                    }
                    result.classes.emplace_back(targets[i], cls);
                    continue;
                }
                if (tries++ >= options.merge_tries)
                    break;
                if (generator.generate(fault, FrameCapture, capture_limit, &care, &cube) == Answer::Test) {
                    for (const Bit& bit : cube) {
                        care[bit.net] = (int8_t)bit.value;
                        result.care.push_back(bit);
                    }
                    result.targets.push_back(targets[i]);
                }
            }
        });

        // Fill, simulate and drop
        size_t first_new = patterns.size();
        for (int slot = 0; slot < Slots; ++slot) {
            SlotResult& result = results[slot];
            for (auto [f, cls] : result.classes)
                faults[f].cls = cls;
            both_relaxations += result.both_relaxations;
            aborted_capture += result.aborted_capture;
            aborted_relaxed += result.aborted_relaxed;
            if (!result.targets.empty())
                patterns.push_back(fill_pattern(model, slot_care[slot], options.fill, options.seed,
                                                (int)patterns.size()));
            for (const Bit& bit : result.care)
                slot_care[slot][bit.net] = -1;
        }
        open.clear();
        for (int f : list.representatives)
            if (faults[f].cls == Open || faults[f].cls == AB)
                open.push_back(f);
        std::vector<int> hit = first_detection(model, faults, open, patterns, first_new, options.threads);
        for (size_t i = 0; i < open.size(); ++i)
            if (hit[i] >= 0) {
                faults[open[i]].cls = DT;
                faults[open[i]].pattern = hit[i];
            }
        for (int slot = 0; slot < Slots; ++slot)
            for (int f : results[slot].targets)
                if (faults[f].cls != DT) {
                    faults[f].cls = AB;
                    ++rejected;
                }
        ++round;
        long long calls = 0;
        for (auto& generator : generators)
            calls += generator.solver_calls;
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::cerr << "atpg: round " << round << ", " << patterns.size() << " patterns, " << targets.size()
                  << " targets open, " << calls << " solver calls, " << (int)seconds << " s\n";
    }

    // A flop whose SCE stuck at 1 is redundant may have D equal to SCD
    // behind different nets, and then its SCE stuck at 0 escapes the chain
    // test as well
    std::vector<int> first_fault(model.netlist.cells.size(), -1);
    for (size_t f = faults.size(); f-- > 0;)
        first_fault[faults[f].cell] = (int)f;
    int scan_enable_redundant = 0;
    for (int cell : model.flop_cell) {
        int low = -1, high = -1;
        for (int f = first_fault[cell]; f < (int)faults.size() && faults[f].cell == cell; ++f)
            if (faults[f].gate >= 0 && faults[f].position == 2)
                (faults[f].value ? high : low) = f;
        if (low < 0 || high < 0)
            continue;
        int representative = faults[low].representative;
        if (faults[faults[high].representative].cls != URC || faults[representative].cls != DI)
            continue;
        if (generators[0].generate(faults[representative], FrameAll, relaxed_limit, nullptr, nullptr)
            != Answer::NoTest)
            continue;
        faults[representative].cls =
            write_redundancy(generators[0], model, faults[representative], representative, options.out) ? URC : AB;
        ++scan_enable_redundant;
    }

    // Reverse-order pass, which drops capture patterns that detect nothing
    // beyond the later ones, then numbers the first detections again
    size_t before = patterns.size();
    if (options.reverse && patterns.size() > 2) {
        std::vector<int> detected;
        for (int f : list.representatives)
            if (faults[f].cls == DT && faults[f].pattern >= 2)
                detected.push_back(f);
        std::vector<Pattern> reversed(patterns.begin() + 2, patterns.end());
        std::reverse(reversed.begin(), reversed.end());
        std::vector<int> hit = first_detection(model, faults, detected, reversed, 0, options.threads);
        std::vector<uint8_t> keep(reversed.size(), 0);
        for (int h : hit)
            if (h >= 0)
                keep[h] = 1;
        std::vector<Pattern> kept = {patterns[0], patterns[1]};
        for (size_t i = reversed.size(); i-- > 0;)
            if (keep[i])
                kept.push_back(reversed[i]);
        patterns.swap(kept);
        hit = first_detection(model, faults, detected, patterns, 2, options.threads);
        for (size_t i = 0; i < detected.size(); ++i) {
            if (hit[i] < 0)
                throw Failure("reverse-order compaction lost " + fault_name(model, faults[detected[i]]));
            faults[detected[i]].pattern = hit[i];
        }
    }

    // Classes of equivalent faults follow their representative
    for (auto& fault : faults) {
        const Fault& representative = faults[fault.representative];
        fault.cls = representative.cls == Open ? ND : representative.cls;
        fault.pattern = representative.pattern;
        if (fault.cls == DI)
            fault.pattern = 0;
    }

    // Outputs
    PatternHeader header{options.fill_name, options.seed};
    {
        std::ofstream out(options.out + "/patterns.txt");
        write_patterns(model, patterns, header, out);
        if (!out)
            throw Failure("cannot write " + options.out + "/patterns.txt");
    }
    {
        std::ofstream out(options.out + "/faults.tsv");
        out << "instance\tpin\tvalue\tclass\trepresentative\tpattern\tunit\n";
        for (const auto& fault : faults) {
            out << model.netlist.cells[fault.cell].instance << "\t" << pin_name(model, fault) << "\t"
                << (int)fault.value << "\t" << class_name(fault.cls) << "\t" << fault.representative << "\t";
            if (fault.pattern >= 0)
                out << fault.pattern;
            else
                out << "-";
            out << "\t" << model.netlist.cells[fault.cell].unit << "\n";
        }
        if (!out)
            throw Failure("cannot write " + options.out + "/faults.tsv");
    }

    const std::vector<FaultClass> order = {DT, DI, UT, UU, URC, UB, UC, AB, ND};
    std::map<FaultClass, long> all, collapsed;
    std::map<std::string, std::map<FaultClass, long>> by_unit;
    for (size_t f = 0; f < faults.size(); ++f) {
        ++all[faults[f].cls];
        if (faults[f].representative == (int)f)
            ++collapsed[faults[f].cls];
        ++by_unit[model.netlist.cells[faults[f].cell].unit][faults[f].cls];
    }
    auto coverage = [](std::map<FaultClass, long>& count, bool proved) {
        long total = 0;
        for (auto& entry : count)
            total += entry.second;
        long untestable = count[UT] + count[UU] + (proved ? count[URC] : 0);
        double detected = count[DT] + count[DI];
        double test = total - untestable > 0 ? 100.0 * detected / (total - untestable) : 0.0;
        double fault = total > 0 ? 100.0 * detected / total : 0.0;
        return std::make_pair(test, fault);
    };

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    long long calls = 0, lift_rejects = 0;
    for (auto& generator : generators) {
        calls += generator.solver_calls;
        lift_rejects += generator.lift_rejects;
    }
    int capture = 0;
    for (const auto& pattern : patterns)
        capture += pattern.kind == Kind::Capture;

    std::ostringstream summary;
    summary << std::fixed << std::setprecision(2);
    summary << "circuit        " << model.netlist.top << "\n";
    summary << "fill           " << options.fill_name << "\n";
    summary << "seed           " << options.seed << "\n";
    summary << "threads        " << options.threads << "\n";
    summary << "abort limit    " << options.abort_limit << " conflicts, relaxed " << options.relaxed_limit
            << ", ten times these for the second pass\n";
    summary << "run time       " << (long)seconds << " s\n\n";
    summary << "class   uncollapsed   collapsed\n";
    for (FaultClass cls : order)
        summary << std::left << std::setw(8) << class_name(cls) << std::right << std::setw(11) << all[cls]
                << std::setw(12) << collapsed[cls] << "\n";
    summary << std::left << std::setw(8) << "all" << std::right << std::setw(11) << faults.size() << std::setw(12)
            << list.representatives.size() << "\n\n";
    auto [test_all, fault_all] = coverage(all, false);
    auto [test_collapsed, fault_collapsed] = coverage(collapsed, false);
    auto [proved_all, unused_all] = coverage(all, true);
    auto [proved_collapsed, unused_collapsed] = coverage(collapsed, true);
    (void)unused_all;
    (void)unused_collapsed;
    summary << "coverage                       uncollapsed   collapsed\n";
    summary << "test coverage, URC not proved  " << std::setw(10) << test_all << " %" << std::setw(10)
            << test_collapsed << " %\n";
    summary << "test coverage, URC all proved  " << std::setw(10) << proved_all << " %" << std::setw(10)
            << proved_collapsed << " %\n";
    summary << "fault coverage                 " << std::setw(10) << fault_all << " %" << std::setw(10)
            << fault_collapsed << " %\n\n";
    summary << "patterns       " << patterns.size() << " (1 chain, 1 reset, " << capture << " capture, "
            << before - patterns.size() << " dropped in reverse order)\n";
    summary << "solver calls   " << calls << "\n";
    summary << "UC needing both the pins and the memories relaxed  " << both_relaxations << "\n";
    summary << "faults in the second pass  " << retried << "\n";
    summary << "flop SCE stuck at 0 found redundant after the pass  " << scan_enable_redundant << "\n";
    summary << "AB at the capture conflict limit  " << aborted_capture << "\n";
    summary << "AB at the relaxed conflict limit  " << aborted_relaxed << "\n";
    summary << "AB as targets not detected by their own pattern  " << rejected << "\n";
    summary << "solver answers rejected by simulation  " << lift_rejects << "\n";
    summary << "undriven nets  " << model.undriven << "\n";
    summary << "clock nets read as data  " << model.clock_data_pins << "\n";
    summary << "scan path gaps  " << path.problems.size() << "\n";
    for (const auto& problem : path.problems)
        summary << "  " << problem << "\n";
    for (const auto& warning : model.warnings)
        summary << "warning: " << warning << "\n";
    {
        std::ofstream out(options.out + "/summary.txt");
        out << summary.str();
    }
    std::cout << summary.str();

    {
        std::ofstream out(options.out + "/units.tsv");
        out << "unit\tfaults";
        for (FaultClass cls : order)
            out << "\t" << class_name(cls);
        out << "\ttest_coverage\tfault_coverage\n";
        out << std::fixed << std::setprecision(2);
        for (auto& [unit, count] : by_unit) {
            long total = 0;
            for (auto& entry : count)
                total += entry.second;
            out << unit << "\t" << total;
            for (FaultClass cls : order)
                out << "\t" << count[cls];
            auto [test, fault] = coverage(count, false);
            out << "\t" << test << "\t" << fault << "\n";
        }
    }

    // A fault the engine cannot judge fails the run
    bool failed = model.undriven > 0 || model.clock_data_pins > 0 || !path.problems.empty() || lift_rejects > 0;
    return failed ? 1 : 0;
}

// ============================================================================
// Simulation of a given pattern file
// ============================================================================

int simulate(const Options& options)
{
    Model model;
    load(model, options);
    FaultList list = build_faults(model);
    std::vector<Pattern> patterns = read_patterns(model, options.patterns);

    std::vector<int> chosen;
    if (options.faults.empty()) {
        for (size_t f = 0; f < list.faults.size(); ++f)
            chosen.push_back((int)f);
    } else {
        std::map<std::string, int> index;
        for (size_t f = 0; f < list.faults.size(); ++f)
            index[fault_name(model, list.faults[f])] = (int)f;
        std::ifstream file(options.faults);
        if (!file)
            throw Failure("cannot read fault list " + options.faults);
        std::string line;
        int line_number = 0;
        while (std::getline(file, line)) {
            ++line_number;
            std::istringstream stream(line);
            std::string instance, pin, value;
            if (!(stream >> instance))
                continue;
            if (instance == "instance")
                continue;
            if (!(stream >> pin >> value))
                throw Failure(options.faults + ":" + std::to_string(line_number) + ": need instance, pin, value");
            auto found = index.find(instance + " " + pin + " " + value);
            if (found == index.end())
                throw Failure(options.faults + ":" + std::to_string(line_number) + ": no fault " + instance + " " +
                              pin + " " + value);
            chosen.push_back(found->second);
        }
    }
    std::vector<int> hit = first_detection(model, list.faults, chosen, patterns, 0, options.threads);
    for (size_t i = 0; i < chosen.size(); ++i) {
        std::cout << fault_name(model, list.faults[chosen[i]]) << " ";
        if (hit[i] >= 0)
            std::cout << hit[i] << "\n";
        else
            std::cout << "-\n";
    }
    return 0;
}

int good(const Options& options)
{
    Model model;
    load(model, options);
    std::vector<Pattern> patterns = read_patterns(model, options.patterns);
    PatternHeader header{"given", 0};
    write_patterns(model, patterns, header, std::cout);
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        Options options = parse(argc, argv);
        if (options.command == "run")
            return run(options);
        if (options.command == "sim")
            return simulate(options);
        if (options.command == "good")
            return good(options);
        usage();
    } catch (const Failure& failure) {
        std::cerr << "atpg: error: " << failure.what() << "\n";
        return 1;
    } catch (const std::exception& error) {
        std::cerr << "atpg: error: " << error.what() << "\n";
        return 1;
    }
}
