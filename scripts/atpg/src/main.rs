use std::cmp::Reverse;
use std::collections::BinaryHeap;
use std::fs::File;
use std::io::{BufRead, BufReader, BufWriter, Write};
use std::process::exit;
use std::time::{Duration, Instant};

use quaigh::equiv::prove;
use quaigh::{Gate, Network, Signal};
use rand::rngs::SmallRng;
use rand::{Rng, SeedableRng};

#[derive(Clone, Copy, PartialEq, Debug)]
enum Kind {
    Zero,
    One,
    Input,
    Unknown,
    Buf,
    Not,
    And,
    Or,
    Xor,
}

#[derive(Clone, Copy, PartialEq, Debug)]
enum Class {
    Pending,
    Detected,
    Implied,
    Unused,
    Tied,
    Blocked,
    Redundant,
    Spare,
    Unknown,
    Undetected,
}

impl Class {
    fn code(self) -> &'static str {
        match self {
            Class::Pending | Class::Undetected => "UD",
            Class::Detected => "DT",
            Class::Implied => "DI",
            Class::Unused => "UU",
            Class::Tied => "TI",
            Class::Blocked => "BL",
            Class::Redundant => "RE",
            Class::Spare => "SP",
            Class::Unknown => "AU",
        }
    }
}

// three-valued signal on 64 patterns: a bit set in one (zero) means 1 (0), neither means unknown
#[derive(Clone, Copy, PartialEq)]
struct V {
    one: u64,
    zero: u64,
}

const UNKNOWN: V = V { one: 0, zero: 0 };

struct Fault {
    site: i64,
    stuck: bool,
    class: Class,
    label: usize,
}

struct Circuit {
    kind: Vec<Kind>,
    fanin_start: Vec<usize>,
    fanins: Vec<u32>,
    fanout_start: Vec<usize>,
    fanouts: Vec<u32>,
    observe: Vec<bool>,
    controls: Vec<u32>,
    control_names: Vec<String>,
    inputs: usize,
    outputs: Vec<u32>,
    output_names: Vec<String>,
    primary_outputs: usize,
    labels: Vec<String>,
}

fn die(message: &str) -> ! {
    eprintln!("FAIL {message}");
    exit(1);
}

fn read_model(path: &str) -> (Circuit, Vec<Fault>) {
    let file = File::open(path).unwrap_or_else(|e| die(&format!("{path}: {e}")));
    let mut kind = Vec::new();
    let mut fanin_start = vec![0];
    let mut fanins = Vec::new();
    let mut pis = Vec::new();
    let mut ppis = Vec::new();
    let mut pos = Vec::new();
    let mut ppos = Vec::new();
    let mut faults = Vec::new();
    let mut labels = Vec::new();
    for (number, line) in BufReader::new(file).lines().enumerate() {
        let line = line.unwrap();
        let mut words = line.splitn(2, ' ');
        let key = words.next().unwrap();
        let rest = words.next().unwrap_or("");
        let bad = |what: &str| -> ! { die(&format!("{path}:{}: {what}", number + 1)) };
        match key {
            "n" => {
                let mut fields = rest.split(' ');
                let k = match fields.next().unwrap() {
                    "c0" => Kind::Zero,
                    "c1" => Kind::One,
                    "in" => Kind::Input,
                    "x" => Kind::Unknown,
                    "buf" => Kind::Buf,
                    "not" => Kind::Not,
                    "and" => Kind::And,
                    "or" => Kind::Or,
                    "xor" => Kind::Xor,
                    _ => bad("unknown node kind"),
                };
                let index = kind.len() as u32;
                for field in fields {
                    let fanin: u32 = field.parse().unwrap_or_else(|_| bad("bad fanin"));
                    if fanin >= index {
                        bad("fanin not in topological order");
                    }
                    fanins.push(fanin);
                }
                kind.push(k);
                fanin_start.push(fanins.len());
            }
            "pi" | "ppi" | "po" | "ppo" | "x" | "b" => {
                let mut fields = rest.splitn(2, ' ');
                let node: u32 = fields.next().unwrap().parse().unwrap_or_else(|_| bad("bad node"));
                let name = fields.next().unwrap_or("").to_string();
                match key {
                    "pi" => pis.push((node, name)),
                    "ppi" => ppis.push((node, name)),
                    "po" => pos.push((node, name)),
                    "ppo" => ppos.push((node, name)),
                    _ => {}
                }
            }
            "f" => {
                let mut fields = rest.splitn(4, ' ');
                let site: i64 = fields.next().unwrap().parse().unwrap_or_else(|_| bad("bad site"));
                let class = |code: &str| match code {
                    "sim" => Class::Pending,
                    "di" => Class::Implied,
                    "unused" => Class::Unused,
                    "spare" => Class::Spare,
                    _ => bad("bad fault class"),
                };
                let sa0 = class(fields.next().unwrap_or(""));
                let sa1 = class(fields.next().unwrap_or(""));
                labels.push(fields.next().unwrap_or("").to_string());
                let label = labels.len() - 1;
                faults.push(Fault { site, stuck: false, class: sa0, label });
                faults.push(Fault { site, stuck: true, class: sa1, label });
            }
            _ => bad("unknown line"),
        }
    }
    let count = kind.len();
    let mut fanout_count = vec![0usize; count + 1];
    for &f in &fanins {
        fanout_count[f as usize + 1] += 1;
    }
    for i in 0..count {
        fanout_count[i + 1] += fanout_count[i];
    }
    let fanout_start = fanout_count.clone();
    let mut fill = fanout_count;
    let mut fanouts = vec![0u32; fanins.len()];
    for n in 0..count {
        for &f in &fanins[fanin_start[n]..fanin_start[n + 1]] {
            fanouts[fill[f as usize]] = n as u32;
            fill[f as usize] += 1;
        }
    }
    let mut observe = vec![false; count];
    for (node, _) in pos.iter().chain(ppos.iter()) {
        observe[*node as usize] = true;
    }
    let inputs = pis.len();
    let primary_outputs = pos.len();
    let (controls, control_names): (Vec<u32>, Vec<String>) = pis.into_iter().chain(ppis).unzip();
    let (outputs, output_names): (Vec<u32>, Vec<String>) = pos.into_iter().chain(ppos).unzip();
    for &c in &controls {
        if kind[c as usize] != Kind::Input {
            die("a pattern input is not an input node");
        }
    }
    for fault in &faults {
        if fault.site >= count as i64 {
            die("fault site out of range");
        }
    }
    let circuit = Circuit {
        kind,
        fanin_start,
        fanins,
        fanout_start,
        fanouts,
        observe,
        controls,
        control_names,
        inputs,
        outputs,
        output_names,
        primary_outputs,
        labels,
    };
    (circuit, faults)
}

impl Circuit {
    fn len(&self) -> usize {
        self.kind.len()
    }

    fn ins(&self, n: usize) -> &[u32] {
        &self.fanins[self.fanin_start[n]..self.fanin_start[n + 1]]
    }

    fn outs(&self, n: usize) -> &[u32] {
        &self.fanouts[self.fanout_start[n]..self.fanout_start[n + 1]]
    }

    fn eval(&self, n: usize, value: impl Fn(usize) -> V) -> V {
        let ins = self.ins(n);
        match self.kind[n] {
            Kind::Zero => V { one: 0, zero: !0 },
            Kind::One => V { one: !0, zero: 0 },
            Kind::Input | Kind::Unknown => UNKNOWN,
            Kind::Buf => value(ins[0] as usize),
            Kind::Not => {
                let v = value(ins[0] as usize);
                V { one: v.zero, zero: v.one }
            }
            Kind::And => {
                let mut r = V { one: !0, zero: 0 };
                for &i in ins {
                    let v = value(i as usize);
                    r = V { one: r.one & v.one, zero: r.zero | v.zero };
                }
                r
            }
            Kind::Or => {
                let mut r = V { one: 0, zero: !0 };
                for &i in ins {
                    let v = value(i as usize);
                    r = V { one: r.one | v.one, zero: r.zero & v.zero };
                }
                r
            }
            Kind::Xor => {
                let mut r = V { one: 0, zero: !0 };
                for &i in ins {
                    let v = value(i as usize);
                    r = V { one: (r.one & v.zero) | (r.zero & v.one), zero: (r.one & v.one) | (r.zero & v.zero) };
                }
                r
            }
        }
    }

    // good values of up to 64 patterns, words[c] holding control c
    fn simulate(&self, words: &[u64]) -> Vec<V> {
        let mut values = vec![UNKNOWN; self.len()];
        let mut control = vec![usize::MAX; self.len()];
        for (c, &n) in self.controls.iter().enumerate() {
            control[n as usize] = c;
        }
        for n in 0..self.len() {
            values[n] = if control[n] != usize::MAX {
                V { one: words[control[n]], zero: !words[control[n]] }
            } else {
                self.eval(n, |i| values[i])
            };
        }
        values
    }
}

struct Scratch {
    epoch: u32,
    stamp: Vec<u32>,
    queued: Vec<u32>,
    value: Vec<V>,
    heap: BinaryHeap<Reverse<u32>>,
}

impl Scratch {
    fn new(size: usize) -> Scratch {
        Scratch { epoch: 0, stamp: vec![0; size], queued: vec![0; size], value: vec![UNKNOWN; size], heap: BinaryHeap::new() }
    }
}

fn differs(good: V, faulty: V) -> u64 {
    (good.one & faulty.zero) | (good.zero & faulty.one)
}

// patterns (bits of the mask) in which the fault reaches an observed node with both values known
fn simulate_fault(c: &Circuit, good: &[V], site: usize, stuck: bool, s: &mut Scratch) -> u64 {
    let g = good[site];
    if (if stuck { g.zero } else { g.one }) == 0 {
        return 0;
    }
    let forced = if stuck { V { one: !0, zero: 0 } } else { V { one: 0, zero: !0 } };
    s.epoch += 1;
    let e = s.epoch;
    s.stamp[site] = e;
    s.value[site] = forced;
    let mut detected = if c.observe[site] { differs(g, forced) } else { 0 };
    for &o in c.outs(site) {
        if s.queued[o as usize] != e {
            s.queued[o as usize] = e;
            s.heap.push(Reverse(o));
        }
    }
    while let Some(Reverse(n)) = s.heap.pop() {
        let n = n as usize;
        let v = c.eval(n, |i| if s.stamp[i] == e { s.value[i] } else { good[i] });
        if v == good[n] {
            continue;
        }
        s.stamp[n] = e;
        s.value[n] = v;
        if c.observe[n] {
            detected |= differs(good[n], v);
        }
        for &o in c.outs(n) {
            if s.queued[o as usize] != e {
                s.queued[o as usize] = e;
                s.heap.push(Reverse(o));
            }
        }
    }
    detected
}

// detection masks of the listed faults, spread over the threads
fn simulate_faults(c: &Circuit, good: &[V], faults: &[Fault], list: &[usize], threads: usize, count: usize) -> Vec<u64> {
    let valid = if count >= 64 { !0 } else { (1u64 << count) - 1 };
    let chunk = (list.len() + threads - 1) / threads.max(1);
    let mut masks = vec![0u64; list.len()];
    if list.is_empty() {
        return masks;
    }
    std::thread::scope(|scope| {
        for (part, out) in list.chunks(chunk).zip(masks.chunks_mut(chunk)) {
            scope.spawn(move || {
                let mut scratch = Scratch::new(c.len());
                for (k, &f) in part.iter().enumerate() {
                    let fault = &faults[f];
                    out[k] = simulate_fault(c, good, fault.site as usize, fault.stuck, &mut scratch) & valid;
                }
            });
        }
    });
    masks
}

fn pack(patterns: &[Vec<bool>], controls: usize) -> Vec<u64> {
    let mut words = vec![0u64; controls];
    for (bit, pattern) in patterns.iter().enumerate() {
        for (c, &b) in pattern.iter().enumerate() {
            if b {
                words[c] |= 1 << bit;
            }
        }
    }
    words
}

#[derive(Clone, Copy)]
enum Lit {
    Constant(bool),
    Wire(Signal),
}

fn and(network: &mut Network, a: Lit, b: Lit) -> Lit {
    match (a, b) {
        (Lit::Constant(false), _) | (_, Lit::Constant(false)) => Lit::Constant(false),
        (Lit::Constant(true), x) | (x, Lit::Constant(true)) => x,
        (Lit::Wire(x), Lit::Wire(y)) => Lit::Wire(network.add(Gate::and(x, y))),
    }
}

fn xor(network: &mut Network, a: Lit, b: Lit) -> Lit {
    match (a, b) {
        (Lit::Constant(p), Lit::Constant(q)) => Lit::Constant(p ^ q),
        (Lit::Constant(p), Lit::Wire(x)) | (Lit::Wire(x), Lit::Constant(p)) => Lit::Wire(x ^ p),
        (Lit::Wire(x), Lit::Wire(y)) => Lit::Wire(network.add(Gate::xor(x, y))),
    }
}

fn not(a: Lit) -> Lit {
    match a {
        Lit::Constant(p) => Lit::Constant(!p),
        Lit::Wire(x) => Lit::Wire(!x),
    }
}

fn node_lit(c: &Circuit, network: &mut Network, n: usize, fanin: impl Fn(usize) -> Lit) -> Lit {
    let ins = c.ins(n);
    match c.kind[n] {
        Kind::Zero => Lit::Constant(false),
        Kind::One => Lit::Constant(true),
        Kind::Input | Kind::Unknown => unreachable!(),
        Kind::Buf => fanin(ins[0] as usize),
        Kind::Not => not(fanin(ins[0] as usize)),
        Kind::And => ins.iter().fold(Lit::Constant(true), |r, &i| and(network, r, fanin(i as usize))),
        Kind::Or => not(ins.iter().fold(Lit::Constant(true), |r, &i| and(network, r, not(fanin(i as usize))))),
        Kind::Xor => ins.iter().fold(Lit::Constant(false), |r, &i| xor(network, r, fanin(i as usize))),
    }
}

enum Target {
    Pattern(Vec<(usize, bool)>),
    Redundant,
}

// Builds the miter of the fault's cone and asks the solver for a pattern. The
// black-box outputs are free variables here, so no solution means that no
// content of the black boxes makes the fault observable.
fn target(c: &Circuit, control_of: &[usize], site: usize, stuck: bool, mark: &mut [u32], epoch: u32) -> Target {
    for (step, nearest) in [Some(1), Some(8), Some(64), None].into_iter().enumerate() {
        if let Target::Pattern(found) = target_at(c, control_of, site, stuck, mark, 4 * epoch + step as u32, nearest) {
            return Target::Pattern(found);
        }
    }
    Target::Redundant
}

// The nearest observed nodes are tried first, since a cone with hundreds of
// them makes a slow miter and one detecting node is enough.
fn target_at(
    c: &Circuit,
    control_of: &[usize],
    site: usize,
    stuck: bool,
    mark: &mut [u32],
    epoch: u32,
    nearest: Option<usize>,
) -> Target {
    let mut cone = vec![site];
    mark[site] = epoch;
    let mut k = 0;
    while k < cone.len() {
        let n = cone[k];
        k += 1;
        for &o in c.outs(n) {
            if mark[o as usize] != epoch {
                mark[o as usize] = epoch;
                cone.push(o as usize);
            }
        }
    }
    let mut observed: Vec<usize> = cone.iter().copied().filter(|&n| c.observe[n]).collect();
    if let Some(limit) = nearest {
        observed.truncate(limit);
    }
    observed.sort_unstable();
    cone.sort_unstable();

    let mut support = observed.clone();
    let mut seen: std::collections::HashSet<usize> = observed.iter().copied().collect();
    let mut k = 0;
    while k < support.len() {
        let n = support[k];
        k += 1;
        for &i in c.ins(n) {
            if seen.insert(i as usize) {
                support.push(i as usize);
            }
        }
    }
    support.sort_unstable();
    cone.retain(|n| seen.contains(n));
    let in_cone: std::collections::HashSet<usize> = cone.iter().copied().collect();

    let mut network = Network::new();
    let mut good: std::collections::HashMap<usize, Lit> = std::collections::HashMap::new();
    let mut inputs = Vec::new();
    for &n in &support {
        let lit = match c.kind[n] {
            Kind::Input | Kind::Unknown => {
                inputs.push(n);
                Lit::Wire(network.add_input())
            }
            _ => node_lit(c, &mut network, n, |i| good[&i]),
        };
        good.insert(n, lit);
    }
    let mut faulty: std::collections::HashMap<usize, Lit> = std::collections::HashMap::new();
    for &n in &cone {
        let lit = if n == site {
            Lit::Constant(stuck)
        } else {
            node_lit(c, &mut network, n, |i| if in_cone.contains(&i) { faulty[&i] } else { good[&i] })
        };
        faulty.insert(n, lit);
    }
    let mut any = Lit::Constant(false);
    for &o in &observed {
        let d = xor(&mut network, good[&o], faulty[&o]);
        any = not(and(&mut network, not(any), not(d)));
    }
    let output = match any {
        Lit::Constant(false) => return Target::Redundant,
        Lit::Constant(true) => return Target::Pattern(Vec::new()),
        Lit::Wire(s) => s,
    };
    network.add_output(output);
    match prove(&network) {
        None => Target::Redundant,
        Some(values) => Target::Pattern(
            inputs
                .iter()
                .zip(values)
                .filter(|(n, _)| control_of[**n] != usize::MAX)
                .map(|(n, v)| (control_of[*n], v))
                .collect(),
        ),
    }
}

fn main() {
    let args: Vec<String> = std::env::args().collect();
    let mut model = None;
    let mut out = None;
    let mut threads = 4usize;
    let mut seed = 1u64;
    let mut sat_seconds = 1200u64;
    let mut i = 1;
    while i < args.len() {
        let value = || args.get(i + 1).cloned().unwrap_or_else(|| die(&format!("{} needs a value", args[i])));
        match args[i].as_str() {
            "--threads" => {
                threads = value().parse().unwrap_or_else(|_| die("bad --threads"));
                i += 1;
            }
            "--seed" => {
                seed = value().parse().unwrap_or_else(|_| die("bad --seed"));
                i += 1;
            }
            "--sat-seconds" => {
                sat_seconds = value().parse().unwrap_or_else(|_| die("bad --sat-seconds"));
                i += 1;
            }
            other if model.is_none() => model = Some(other.to_string()),
            other if out.is_none() => out = Some(other.to_string()),
            other => die(&format!("unexpected argument {other}")),
        }
        i += 1;
    }
    let model = model.unwrap_or_else(|| die("usage: scan_atpg MODEL OUT_DIR [--threads N] [--seed N] [--sat-seconds N]"));
    let out = out.unwrap_or_else(|| die("no output folder"));
    let start = Instant::now();
    let (c, mut faults) = read_model(&model);
    let mut rng = SmallRng::seed_from_u64(seed);
    println!(
        "model: {} nodes, {} pattern inputs ({} primary), {} observed ({} primary), {} faults",
        c.len(),
        c.controls.len(),
        c.inputs,
        c.outputs.len(),
        c.primary_outputs,
        faults.len()
    );

    // structural classes
    let mut observable = c.observe.clone();
    for n in (0..c.len()).rev() {
        if !observable[n] {
            observable[n] = c.outs(n).iter().any(|&o| observable[o as usize]);
        }
    }
    // values with every input unknown, which only constants survive
    let mut constant = vec![UNKNOWN; c.len()];
    for n in 0..c.len() {
        if !matches!(c.kind[n], Kind::Input | Kind::Unknown) {
            constant[n] = c.eval(n, |i| constant[i]);
        }
    }
    for fault in faults.iter_mut() {
        if fault.class != Class::Pending {
            continue;
        }
        let n = fault.site as usize;
        let tied = constant[n];
        if (fault.stuck && tied.one == !0) || (!fault.stuck && tied.zero == !0) {
            fault.class = Class::Tied;
        } else if c.outs(n).is_empty() && !c.observe[n] {
            fault.class = Class::Unused;
        } else if !observable[n] {
            fault.class = Class::Blocked;
        }
    }

    let pending = |faults: &Vec<Fault>| -> Vec<usize> {
        (0..faults.len()).filter(|&f| faults[f].class == Class::Pending).collect()
    };
    let mut patterns: Vec<Vec<bool>> = Vec::new();

    // random patterns, kept where they detect a new fault
    let mut quiet = 0;
    let mut batches = 0;
    while quiet < 4 && batches < 400 {
        let batch: Vec<Vec<bool>> = (0..64).map(|_| (0..c.controls.len()).map(|_| rng.gen()).collect()).collect();
        let good = c.simulate(&pack(&batch, c.controls.len()));
        let list = pending(&faults);
        let masks = simulate_faults(&c, &good, &faults, &list, threads, batch.len());
        let mut credited = 0u64;
        let mut found = 0;
        for (&f, &mask) in list.iter().zip(&masks) {
            if mask != 0 {
                faults[f].class = Class::Detected;
                credited |= mask & mask.wrapping_neg();
                found += 1;
            }
        }
        for (bit, pattern) in batch.into_iter().enumerate() {
            if credited >> bit & 1 != 0 {
                patterns.push(pattern);
            }
        }
        batches += 1;
        quiet = if found * 2000 < list.len().max(1) || found < 20 { quiet + 1 } else { 0 };
        if batches % 5 == 0 || quiet == 4 {
            println!(
                "random: {} batches, {} patterns kept, {} pending, {} new, {:.0} s",
                batches,
                patterns.len(),
                list.len() - found,
                found,
                start.elapsed().as_secs_f64()
            );
        }
    }

    {
        let mut list = BufWriter::new(File::create(format!("{out}/random_pending.txt")).unwrap());
        for f in pending(&faults) {
            writeln!(list, "sa{} {}", faults[f].stuck as u8, c.labels[faults[f].label]).unwrap();
        }
    }

    // deterministic patterns for the rest
    let mut control_of = vec![usize::MAX; c.len()];
    for (k, &n) in c.controls.iter().enumerate() {
        control_of[n as usize] = k;
    }
    let deadline = start + Duration::from_secs(sat_seconds);
    let mut targeted = vec![false; faults.len()];
    let mut timed_out = false;
    loop {
        let list = pending(&faults);
        let fresh: Vec<usize> = list.iter().copied().filter(|&f| !targeted[f]).take(threads * 64).collect();
        if fresh.is_empty() {
            break;
        }
        if Instant::now() > deadline {
            timed_out = true;
            break;
        }
        let next = std::sync::atomic::AtomicUsize::new(0);
        let results: Vec<std::sync::Mutex<Option<Target>>> = (0..fresh.len()).map(|_| std::sync::Mutex::new(None)).collect();
        std::thread::scope(|scope| {
            for _ in 0..threads {
                let (c, faults, control_of, fresh, results, next) = (&c, &faults, &control_of, &fresh, &results, &next);
                scope.spawn(move || {
                    let mut mark = vec![0u32; c.len()];
                    loop {
                        let k = next.fetch_add(1, std::sync::atomic::Ordering::Relaxed);
                        if k >= fresh.len() {
                            break;
                        }
                        let f = fresh[k];
                        let found = target(c, control_of, faults[f].site as usize, faults[f].stuck, &mut mark, k as u32 + 1);
                        *results[k].lock().unwrap() = Some(found);
                    }
                });
            }
        });
        // cubes merged first fit, then the free inputs filled at random
        let mut cubes: Vec<Vec<i8>> = Vec::new();
        for (&f, result) in fresh.iter().zip(results) {
            targeted[f] = true;
            match result.into_inner().unwrap().unwrap() {
                Target::Redundant => faults[f].class = Class::Redundant,
                Target::Pattern(assignment) => {
                    let fits = |cube: &Vec<i8>| assignment.iter().all(|&(k, v)| cube[k] < 0 || cube[k] == v as i8);
                    let index = match cubes.iter().position(fits) {
                        Some(index) => index,
                        None => {
                            cubes.push(vec![-1; c.controls.len()]);
                            cubes.len() - 1
                        }
                    };
                    for &(k, v) in &assignment {
                        cubes[index][k] = v as i8;
                    }
                }
            }
        }
        let new_patterns: Vec<Vec<bool>> = cubes
            .into_iter()
            .map(|cube| cube.into_iter().map(|b| if b < 0 { rng.gen() } else { b == 1 }).collect())
            .collect();
        for batch in new_patterns.chunks(64) {
            let good = c.simulate(&pack(batch, c.controls.len()));
            let list = pending(&faults);
            let masks = simulate_faults(&c, &good, &faults, &list, threads, batch.len());
            let mut credited = 0u64;
            for (&f, &mask) in list.iter().zip(&masks) {
                if mask != 0 {
                    faults[f].class = Class::Detected;
                    credited |= mask & mask.wrapping_neg();
                }
            }
            for (bit, pattern) in batch.iter().enumerate() {
                if credited >> bit & 1 != 0 {
                    patterns.push(pattern.clone());
                }
            }
        }
        for &f in &fresh {
            if faults[f].class == Class::Pending {
                faults[f].class = Class::Unknown;
            }
        }
        let left = pending(&faults).len();
        println!("deterministic: {} patterns kept, {} pending, {:.0} s", patterns.len(), left, start.elapsed().as_secs_f64());
    }
    for fault in faults.iter_mut() {
        if fault.class == Class::Pending {
            fault.class = Class::Undetected;
        }
    }

    // reverse-order compaction
    let detected: Vec<usize> = (0..faults.len()).filter(|&f| faults[f].class == Class::Detected).collect();
    let mut again = vec![false; faults.len()];
    let mut keep = vec![false; patterns.len()];
    let mut end = patterns.len();
    while end > 0 {
        let begin = end.saturating_sub(64);
        let batch: Vec<Vec<bool>> = patterns[begin..end].iter().rev().cloned().collect();
        let good = c.simulate(&pack(&batch, c.controls.len()));
        let list: Vec<usize> = detected.iter().copied().filter(|&f| !again[f]).collect();
        let masks = simulate_faults(&c, &good, &faults, &list, threads, batch.len());
        for (&f, &mask) in list.iter().zip(&masks) {
            if mask != 0 {
                again[f] = true;
                keep[end - 1 - mask.trailing_zeros() as usize] = true;
            }
        }
        end = begin;
    }
    let patterns: Vec<Vec<bool>> = patterns.into_iter().zip(&keep).filter(|(_, &k)| k).map(|(p, _)| p).collect();

    // final grading and expected responses
    for fault in faults.iter_mut() {
        if fault.class == Class::Detected {
            fault.class = Class::Pending;
        }
    }
    let responses = File::create(format!("{out}/responses.txt")).unwrap_or_else(|e| die(&format!("{out}: {e}")));
    let mut responses = BufWriter::new(responses);
    let stimuli = File::create(format!("{out}/patterns.txt")).unwrap();
    let mut stimuli = BufWriter::new(stimuli);
    for batch in patterns.chunks(64) {
        let good = c.simulate(&pack(batch, c.controls.len()));
        let list = pending(&faults);
        let masks = simulate_faults(&c, &good, &faults, &list, threads, batch.len());
        for (&f, &mask) in list.iter().zip(&masks) {
            if mask != 0 {
                faults[f].class = Class::Detected;
            }
        }
        for (bit, pattern) in batch.iter().enumerate() {
            let line: String = pattern.iter().map(|&b| if b { '1' } else { '0' }).collect();
            writeln!(stimuli, "{line}").unwrap();
            let line: String = c
                .outputs
                .iter()
                .map(|&o| {
                    let v = good[o as usize];
                    if v.one >> bit & 1 != 0 {
                        '1'
                    } else if v.zero >> bit & 1 != 0 {
                        '0'
                    } else {
                        'X'
                    }
                })
                .collect();
            writeln!(responses, "{line}").unwrap();
        }
    }
    let mut lost = 0;
    for f in &detected {
        if faults[*f].class != Class::Detected {
            faults[*f].class = Class::Undetected;
            lost += 1;
        }
    }
    if lost > 0 {
        die(&format!("{lost} faults lost in compaction"));
    }
    for fault in faults.iter_mut() {
        if fault.class == Class::Pending {
            fault.class = Class::Undetected;
        }
    }

    let mut names = BufWriter::new(File::create(format!("{out}/pattern_inputs.txt")).unwrap());
    for name in &c.control_names {
        writeln!(names, "{name}").unwrap();
    }
    let mut names = BufWriter::new(File::create(format!("{out}/pattern_outputs.txt")).unwrap());
    for name in &c.output_names {
        writeln!(names, "{name}").unwrap();
    }
    let mut list = BufWriter::new(File::create(format!("{out}/faults.txt")).unwrap());
    let mut counts = std::collections::BTreeMap::new();
    for fault in &faults {
        writeln!(list, "{} sa{} {}", fault.class.code(), fault.stuck as u8, c.labels[fault.label]).unwrap();
        *counts.entry(fault.class.code()).or_insert(0usize) += 1;
    }
    let mut summary = BufWriter::new(File::create(format!("{out}/engine.txt")).unwrap());
    writeln!(summary, "faults {}", faults.len()).unwrap();
    for code in ["DT", "DI", "UU", "TI", "BL", "RE", "SP", "AU", "UD"] {
        writeln!(summary, "{code} {}", counts.get(code).copied().unwrap_or(0)).unwrap();
    }
    writeln!(summary, "patterns {}", patterns.len()).unwrap();
    writeln!(summary, "primary_inputs {}", c.inputs).unwrap();
    writeln!(summary, "primary_outputs {}", c.primary_outputs).unwrap();
    writeln!(summary, "deterministic_complete {}", if timed_out { "no" } else { "yes" }).unwrap();
    writeln!(summary, "seconds {:.0}", start.elapsed().as_secs_f64()).unwrap();
    println!("done: {} patterns, {:?}, {:.0} s", patterns.len(), counts, start.elapsed().as_secs_f64());
}
