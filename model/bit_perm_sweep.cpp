#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

namespace {

// level_pkg and cell_store, as in prove_bit_perm.py
constexpr int banks = 8;
constexpr int bank_writes = 2;
constexpr int lane_latency = 12;
constexpr int decision_stage = 3;
constexpr int read_stages = 4;
constexpr int store_read_latency = 3;
constexpr int stream_latency = 8;

enum Problem { no_problem, shared_bank, not_permutation, wrong_code_bit };

struct Sizes {
    int lanes = 0;
    int metric_depth = 0;
    int metric_slots = 0;
    int index_depth = 0;
    int index_slots = 0;
    int position_queue = 0;
    int candidates = 0;
    int store_buffer = 0;
    int decision_fifo = 0;

    int group() const { return 2 * lanes; }
};

using BankCounts = std::array<int, banks>;

struct Rows {
    int sets = 0;
    std::vector<int> kept;
    std::vector<BankCounts> hits;
    int groups = 0;
    std::vector<BankCounts> totals;
    std::vector<int> words;
    BankCounts word_begin{};
    BankCounts word_count{};
    int problem = no_problem;
    int bank_share = 0;

    // kept candidates in arrival order, and their order by bank
    std::vector<int> position;
    std::vector<int> position_bank;
    std::vector<int> index_bank;
    std::vector<int> index;
    std::vector<int> metrics;
    std::vector<int> indices;
    std::vector<char> seen;
};

// one record of int32 fields, in the order of ENGINE_FIELDS in prove_bit_perm.py
struct Figures {
    int n, n1, t0, reads;
    int cycles;
    int position_peak, position_overflow, dry;
    int metric_stalls, index_stalls, store_gaps;
    int decision_peak, decisions_late;
    int metric_peak, index_peak, metric_overflow, index_overflow;
    int holds, metric_arrivals, index_arrivals, writes;
    int address_problem, bank_share;
};

class Orbits {
public:
    const std::vector<int>& get(int s, int t0)
    {
        auto key = std::make_pair(s, t0);
        auto found = cache.find(key);
        if (found != cache.end())
            return found->second;
        std::vector<int> values(s);
        int64_t q = s / 4 - 1;
        int64_t value = 0;
        for (int j = 0; j < s; j++) {
            values[j] = int(value);
            value = (t0 * value + q) % s;
        }
        return cache.emplace(key, std::move(values)).first->second;
    }

private:
    std::map<std::pair<int, int>, std::vector<int>> cache;
};

int next_power(int size)
{
    int s = 1;
    while (s < size)
        s <<= 1;
    return s;
}

void pass_rows(Rows& rows, Orbits& orbits, int n, int n1, int t0, const Sizes& sizes, bool part_b_carry)
{
    std::array<std::pair<int, int>, 2> parts{};
    int part_count = 0;
    if (t0 == 0) {
        parts[part_count++] = {2 * n, 0};
    } else {
        if (n1)
            parts[part_count++] = {2 * n1, 0};
        if (n - n1)
            parts[part_count++] = {2 * (n - n1), 2 * n1};
    }

    const int candidates = sizes.candidates;
    const int group = sizes.group();
    rows.kept.clear();
    rows.hits.clear();
    rows.groups = (n + sizes.lanes - 1) / sizes.lanes;
    rows.totals.assign(rows.groups, BankCounts{});
    rows.problem = no_problem;
    rows.bank_share = 0;
    rows.position.resize(2 * n + candidates);
    rows.position_bank.resize(2 * n + candidates);
    rows.index_bank.resize(2 * n + candidates);
    rows.index.resize(2 * n + candidates);
    int count = 0;
    bool same_banks = true;

    std::array<int, 64> raw{};
    std::array<char, 64> valid{};
    std::array<int, 64> bank{};
    for (int p = 0; p < part_count; p++) {
        auto [size, offset] = parts[p];
        int span = t0 == 0 ? size : next_power(size);
        int sets = (span + candidates - 1) / candidates;
        const int* orbit = t0 == 0 ? nullptr : orbits.get(span, t0).data();
        int low = offset & 7;

        // the last set runs on along the orbit, whose period is span, and its candidates past span are invalid
        for (int set = 0; set < sets; set++) {
            int kept = 0;
            for (int j = 0; j < candidates; j++) {
                int k = set * candidates + j;
                raw[j] = orbit ? orbit[k < span ? k : k - span] : k;
                valid[j] = raw[j] < size && k < span;
                bank[j] = (raw[j] + low) & 7;
                kept += valid[j];
            }

            // bank b takes the index of the candidate at its slot among the first eight, and every eighth after it
            int seen = 0;
            for (int j = 0; j < banks; j++)
                seen |= 1 << bank[j];
            if (seen != 255 && rows.problem == no_problem)
                rows.problem = shared_bank;
            BankCounts hits{};
            for (int slot = 0; slot < banks; slot++) {
                int share = 0;
                for (int j = slot; j < candidates; j += banks)
                    share += valid[j];
                hits[bank[slot]] = share;
            }
            rows.kept.push_back(kept);
            rows.hits.push_back(hits);

            if (count + candidates > int(rows.position.size())) {
                std::cerr << "bit_perm_sweep: more kept candidates than code bits\n";
                std::exit(1);
            }
            for (int j = 0; j < candidates; j++) {
                if (!valid[j])
                    continue;
                int slot_bank = bank[j % banks];
                bool wraps = !part_b_carry && ((slot_bank - low) & 7) + low > 7;
                rows.position[count] = raw[j] + offset;
                rows.position_bank[count] = bank[j];
                rows.index_bank[count] = slot_bank;
                rows.index[count] = (raw[j] >> 3) + (offset >> 3) + wraps;
                same_banks = same_banks && slot_bank == bank[j];
                count++;
            }
        }
    }
    rows.sets = int(rows.kept.size());

    // metrics and indices pair in arrival order within each bank
    const int* position = rows.position.data();
    const int* position_bank = rows.position_bank.data();
    const int* index_bank = rows.index_bank.data();
    const int* index = rows.index.data();
    BankCounts metric_start{};
    BankCounts index_start{};
    for (int k = 0; k < count; k++) {
        metric_start[position_bank[k]]++;
        index_start[index_bank[k]]++;
    }
    rows.word_count = index_start;
    for (int b = banks - 1, metric_end = count, index_end = count; b >= 0; b--) {
        metric_end -= metric_start[b];
        index_end -= index_start[b];
        metric_start[b] = metric_end;
        index_start[b] = index_end;
        rows.word_begin[b] = index_end + b;
    }
    rows.indices.resize(count);
    for (int k = 0; k < count; k++)
        rows.indices[index_start[index_bank[k]]++] = k;
    if (!same_banks) {
        rows.metrics.resize(count);
        for (int k = 0; k < count; k++)
            rows.metrics[metric_start[position_bank[k]]++] = k;
    }

    if (rows.problem == no_problem) {
        bool permutation = count == 2 * n;
        rows.seen.assign(2 * n, 0);
        for (int k = 0; permutation && k < count; k++) {
            if (position[k] >= 2 * n || rows.seen[position[k]])
                permutation = false;
            else
                rows.seen[position[k]] = 1;
        }
        if (!permutation)
            rows.problem = not_permutation;
    }

    // with the same banks on both sides every metric pairs with its own index
    if (rows.problem == no_problem && same_banks) {
        for (int k = 0; k < count; k++) {
            if (index[k] * 8 + index_bank[k] != position[k]) {
                rows.problem = wrong_code_bit;
                break;
            }
        }
    } else if (rows.problem == no_problem) {
        for (int m = 0; m < count; m++) {
            int source = rows.indices[m];
            if (index[source] * 8 + index_bank[source] != position[rows.metrics[m]]) {
                rows.problem = wrong_code_bit;
                break;
            }
        }
    }

    for (int k = 0, row = 0, place = 0; k < count && row < rows.groups; k++) {
        rows.totals[row][position_bank[k]]++;
        if (++place == group) {
            place = 0;
            row++;
        }
    }
    for (const auto& total : rows.totals) {
        for (int value : total)
            rows.bank_share = std::max(rows.bank_share, value);
    }

    // each bank's words end in -1, which port a never reads
    rows.words.assign(count + banks, -1);
    for (int b = 0; b < banks; b++) {
        for (int m = rows.word_begin[b] - b, last = m + rows.word_count[b]; m < last; m++)
            rows.words[m + b] = index[rows.indices[m]] >> 1;
    }
}

Figures simulate(const Rows& rows, const Sizes& sizes, int cells, bool reads, int cycle_limit, bool add_cycle)
{
    const int lanes = sizes.lanes;
    const int group = sizes.group();
    const int full = (1 << lane_latency) - 1;
    const BankCounts none{};
    std::array<const int*, banks> words;
    for (int b = 0; b < banks; b++)
        words[b] = rows.words.data() + rows.word_begin[b];

    // cell_store
    int pairs_left = (cells + 3) >> 2;
    int reserved = 0;
    int available = 0;
    int remaining = cells;
    std::array<bool, store_read_latency> store_pipe{};

    // bit_perm
    int set_index = 0;
    bool set_push = false;
    int set_kept = 0;
    int entries = 0;
    bool perm_valid = false;
    int perm_group = 0;
    int loaded_groups = 0;
    bool address_valid = false;
    int address_set = 0;

    // pos_xbar, with the and of the banks' room flags and the or of their writes kept beside them
    int accepted = 0;
    int stages = 0;
    bool skid_valid = false;
    int skid_group = 0;
    int skid_round = 0;
    BankCounts metric_count{};
    BankCounts index_count{};
    bool metric_room = true;
    bool address_room = true;
    bool queues_empty = true;
    BankCounts leaves{};
    bool write_pending = false;
    std::array<bool, banks> read_enable{};
    BankCounts read_word{};
    std::array<bool, read_stages> decision_tags{};
    int decisions_waiting = 0;

    // figures, summed or taken as the largest over the banks
    Figures figures{};
    int done = -1;

    for (int cycle = 1; cycle <= cycle_limit; cycle++) {
        // cell_store
        int cells_count = std::min(remaining, lanes);
        bool cells_valid = remaining != 0 && available >= cells_count;
        bool issue = pairs_left != 0 && reserved <= sizes.store_buffer - 4;
        bool landed = store_pipe[store_read_latency - 1];

        // bit_perm loop and position queue
        bool generating = cycle >= 3 && set_index < rows.sets;
        int pushed = set_push ? set_kept : 0;
        if (entries + pushed > sizes.position_queue)
            figures.position_overflow = 1;
        figures.position_peak = std::max(figures.position_peak, entries + pushed);
        bool queue_room = entries + pushed <= sizes.position_queue - sizes.candidates;
        bool address_take = address_valid && address_room;
        bool advance = generating && queue_room && (!address_valid || address_take);

        // lanes and bank groups
        bool pass_left = accepted < rows.groups;
        bool lane_group = ((stages >> (lane_latency - 1)) & 1) == 1;
        bool lane_enable = !skid_valid && !(lane_group && !perm_valid);
        bool accept = cells_valid && lane_enable && pass_left;
        bool take = lane_enable && lane_group;
        bool present = skid_valid || (lane_group && perm_valid);
        bool load = (entries >= group || (!generating && !set_push && entries != 0)) && (!perm_valid || take);
        int loaded = load ? std::min(entries, group) : 0;
        bool pass_done = !pass_left && stages == 0 && !skid_valid && queues_empty && !write_pending;

        int source = skid_valid ? skid_group : perm_group;
        int rounds = skid_valid ? skid_round : 0;
        const int* total = source < rows.groups ? rows.totals[source].data() : none.data();
        const int* hits = address_take && address_set < rows.sets ? rows.hits[address_set].data() : none.data();
        bool push = present && metric_room;
        int first_rank = bank_writes * rounds;
        int base = accepted * group;
        bool reading = accept && reads;
        bool complete = true;

        // bank queues, whose head write waits while port a reads its word, then their registers
        metric_room = true;
        address_room = true;
        queues_empty = true;
        write_pending = false;
        for (int b = 0; b < banks; b++) {
            complete &= total[b] <= first_rank + bank_writes;
            int metric_in = push ? std::min(std::max(total[b] - first_rank, 0), bank_writes) : 0;
            int index_in = hits[b];
            bool hold = read_enable[b] & (words[b][leaves[b]] == read_word[b]);
            bool paired = (metric_count[b] != 0) & (index_count[b] != 0);
            bool leaving = paired & !hold;
            int metric_next = metric_count[b] - leaving + metric_in;
            int index_next = index_count[b] - leaving + index_in;
            figures.metric_peak = std::max(figures.metric_peak, metric_next);
            figures.index_peak = std::max(figures.index_peak, index_next);
            figures.holds += paired & hold;
            figures.metric_arrivals += metric_in;
            figures.index_arrivals += index_in;

            metric_count[b] = metric_next;
            index_count[b] = index_next;
            metric_room &= metric_next <= sizes.metric_depth;
            address_room &= index_next <= sizes.index_depth;
            queues_empty &= (metric_next | index_next) == 0;
            leaves[b] += leaving;
            write_pending |= leaving;

            // port a requests of the accepted group
            int offset = (b - base) & 7;
            read_enable[b] = reading & (offset < group);
            read_word[b] = int16_t((base + offset) >> 4);
        }

        figures.dry += !skid_valid && lane_group && !perm_valid;
        figures.metric_stalls += present && !push;
        figures.index_stalls += address_valid && !address_take;
        figures.store_gaps += lane_enable && pass_left && !cells_valid;

        // decisions of the lower levels, landing read_stages cycles after the accept into a fifo that the lanes
        // read at decision_stage
        bool consume = lane_enable && ((stages >> decision_stage) & 1) == 1 && reads;
        bool landing = decision_tags[read_stages - 1];
        figures.decisions_late += consume && decisions_waiting == 0 && !landing;
        bool decision_push = landing && !(consume && decisions_waiting == 0);
        decisions_waiting += int(decision_push) - int(consume && decisions_waiting != 0);
        figures.decision_peak = std::max(figures.decision_peak, decisions_waiting);
        for (int stage = read_stages - 1; stage > 0; stage--)
            decision_tags[stage] = decision_tags[stage - 1];
        decision_tags[0] = reading;

        // registers
        int used = accept ? cells_count : 0;
        remaining -= used;
        available += 4 * landed - used;
        reserved += 4 * issue - used;
        pairs_left -= issue;
        for (int stage = store_read_latency - 1; stage > 0; stage--)
            store_pipe[stage] = store_pipe[stage - 1];
        store_pipe[0] = issue;

        if (advance) {
            set_kept = rows.kept[set_index];
            address_set = set_index;
        }
        set_push = advance;
        address_valid = advance || (address_valid && !address_take);
        set_index += advance;

        if (!skid_valid)
            skid_group = perm_group;
        skid_round = push ? rounds + 1 : rounds;
        skid_valid = present && !(push && complete);

        entries += pushed - loaded;
        if (load)
            perm_group = loaded_groups;
        loaded_groups += load;
        perm_valid = load || (perm_valid && !take);

        if (lane_enable)
            stages = ((stages << 1) | int(accept)) & full;
        accepted += accept;

        if (pass_done) {
            done = cycle;
            break;
        }
    }

    figures.cycles = done >= 0 ? done + stream_latency + add_cycle : -1;
    figures.metric_overflow = figures.metric_peak > sizes.metric_slots;
    figures.index_overflow = figures.index_peak > sizes.index_slots;
    for (int b = 0; b < banks; b++)
        figures.writes += leaves[b];
    figures.address_problem = rows.problem;
    figures.bank_share = rows.bank_share;
    return figures;
}

[[noreturn]] void usage(const std::string& message)
{
    std::cerr << "bit_perm_sweep: " << message << "\n"
              << "usage: bit_perm_sweep --sizes LANES,METRIC_DEPTH,METRIC_SLOTS,INDEX_DEPTH,INDEX_SLOTS,"
                 "POSITION_QUEUE,CANDIDATES,STORE_BUFFER,DECISION_FIFO [--bad short-index-queue|part-b-carry]"
                 " [--add-cycle]\n"
              << "stdin: one line a run of passes, N N1_FIRST N1_LAST MULTIPLIER READS CYCLE_LIMIT, multiplier 0"
                 " for none, reads 1 without, 2 with, 3 both\n";
    std::exit(2);
}

}

int main(int argc, char** argv)
{
    Sizes sizes;
    bool have_sizes = false;
    std::string bad;
    bool part_b_carry = false;
    bool add_cycle = false;
    for (int a = 1; a < argc; a++) {
        std::string option = argv[a];
        if (option == "--sizes" && a + 1 < argc) {
            std::array<int, 9> values{};
            char tail = 0;
            if (std::sscanf(argv[++a], "%d,%d,%d,%d,%d,%d,%d,%d,%d%c", &values[0], &values[1], &values[2],
                            &values[3], &values[4], &values[5], &values[6], &values[7], &values[8], &tail) != 9)
                usage("--sizes needs nine integers");
            sizes = Sizes{values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                          values[8]};
            have_sizes = true;
        } else if (option == "--bad" && a + 1 < argc) {
            bad = argv[++a];
        } else if (option == "--add-cycle") {
            // adds one cycle to every finished pass, for the cross-check's own failing run
            add_cycle = true;
        } else {
            usage("unknown option " + option);
        }
    }
    if (!have_sizes)
        usage("--sizes is required");
    if (sizes.lanes < 1 || sizes.candidates < banks || sizes.candidates > 64)
        usage("sizes out of range");

    if (bad == "short-index-queue")
        sizes.index_slots -= 1;
    else if (bad == "part-b-carry")
        part_b_carry = true;
    else if (!bad.empty())
        usage("unknown bad case " + bad);

    Orbits orbits;
    Rows rows;
    std::string line;
    std::vector<Figures> records;
    int line_number = 0;
    while (std::getline(std::cin, line)) {
        line_number++;
        std::istringstream fields(line);
        int n, n1_first, n1_last, t0, reads, cycle_limit;
        std::string rest;
        if (!(fields >> n >> n1_first >> n1_last >> t0 >> reads >> cycle_limit) || (fields >> rest))
            usage("unparsed input line " + std::to_string(line_number) + ": " + line);
        if (n < 1 || n1_first < 0 || n1_last < n1_first || n1_last > n || reads < 1 || reads > 3 || cycle_limit < 1
            || (t0 == 0 && n1_last != 0) || (t0 != 0 && t0 % 4 != 1))
            usage("input line " + std::to_string(line_number) + " out of range: " + line);

        records.clear();
        for (int n1 = n1_first; n1 <= n1_last; n1++) {
            pass_rows(rows, orbits, n, n1, t0, sizes, part_b_carry);
            for (int with_reads = 0; with_reads < 2; with_reads++) {
                if (!(reads & (1 << with_reads)))
                    continue;
                Figures figures = simulate(rows, sizes, n, with_reads, cycle_limit, add_cycle);
                figures.n = n;
                figures.n1 = n1;
                figures.t0 = t0;
                figures.reads = with_reads;
                records.push_back(figures);
            }
        }
        if (std::fwrite(records.data(), sizeof(Figures), records.size(), stdout) != records.size()) {
            std::cerr << "bit_perm_sweep: write failed\n";
            return 1;
        }
    }
    if (std::fflush(stdout) != 0) {
        std::cerr << "bit_perm_sweep: write failed\n";
        return 1;
    }
    return 0;
}
