-- ACKGEN update pipeline, merge buffer and header read, cycle by cycle
--
-- The model is cut down to finish within five minutes, and leaves out the
-- following. A copy of a state word is reduced to whether it is still the
-- newest and, if so, whether its count is above 0. The decision rules are
-- left to the protocol model, and an update keeps the word, counts, or makes
-- a response due, chosen freely (a READ's clearing of the count with nothing
-- due is not covered). Operations come in bursts of at most BURST, and the
-- next burst starts only when the last one has left the pipeline and the
-- header path. The intake puts an operation straight into A, so the skid
-- buffer and the route stage are not modelled. H4, the output register and
-- the output buffer are one slot, so one header is in flight at a time. A
-- write-back may go ahead of the pipeline's read in any cycle, not only after
-- waiting 32. A sweep step may take any free cycle and any QP while the
-- pending count is above 0, so the sweep order and SWEEP_WAIT are not
-- checked. S1 and S2 use fixed priority, so fairness is not checked. Context
-- banks and context loads are left out. The march is one cycle, and the
-- init pass another.

const
  QPS: 3;
  BANKS: 2;
  ENTRIES: 2;
  HOLD_LIMIT: 3;
  OUTPUT_DEPTH: 1;
  BURST: 4;
  A_WAIT_LIMIT: 8;

type
  Qp: 0..QPS-1;
  Bank: 0..BANKS-1;
  Entry: 0..ENTRIES-1;

  Word: record
    current: boolean;
    counting: boolean;
  end;

  OpKind: enum { DECISION, SWEEP };
  Op: record
    valid: boolean;
    kind: OpKind;
    qp: Qp;
    entry: Entry;
    miss: boolean;
  end;

  MergeEntry: record
    valid: boolean;
    tag: Qp;
    filled: boolean;
    dirty: boolean;
    hold: 0..HOLD_LIMIT;
    word: Word;
  end;

  Read: record
    valid: boolean;
    qp: Qp;
    word: Word;
  end;

  Pick: record
    valid: boolean;
    qp: Qp;
  end;

  HeaderStage: record
    valid: boolean;
    qp: Qp;
    hit: boolean;
  end;

  Phase: enum { OPEN, HOLD, MARCH, INIT };

  -- outcome of the update at U
  Effect: enum { KEEP, COUNT, DUE };

  State: record
    bank: array [Qp] of Word;
    merge: array [Entry] of MergeEntry;
    stage_a: Op;
    stage_r: Op;
    stage_u: Op;
    last_u: Read;
    macro_out: array [Bank] of Read;
    read_data: array [Bank] of Read;
    ready: array [Qp] of boolean;
    candidate: array [Bank] of Pick;
    pick: Pick;
    stage_h2: HeaderStage;
    stage_h3: HeaderStage;
    output_count: 0..OUTPUT_DEPTH;
    pending: 0..QPS;
    phase: Phase;
    bist_start: boolean;
    budget: 0..BURST;
    owed: array [Qp] of boolean;
    a_waited: 0..A_WAIT_LIMIT;
  end;

var
  s: State;

function bank_of(qp: Qp): Bank;
begin
  return qp % BANKS;
end;

function idle_word(): Word;
var
  word: Word;
begin
  word.current := true;
  word.counting := false;
  return word;
end;

procedure make_stale(var word: Word);
begin
  word.current := false;
  undefine word.counting;
end;

function entry_of(qp: Qp): 0..ENTRIES;
begin
  for e: Entry do
    if s.merge[e].valid & s.merge[e].tag = qp then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- merge loop source: the last update, else the entry, else the read data
function update_source(): Word;
var
  op: Op;
begin
  op := s.stage_u;
  if s.last_u.valid & s.last_u.qp = op.qp then
    return s.last_u.word;
  end;
  if !op.miss then
    assert s.merge[op.entry].filled "hit on an entry that U has not filled";
    return s.merge[op.entry].word;
  end;
  assert s.read_data[bank_of(op.qp)].valid & s.read_data[bank_of(op.qp)].qp = op.qp
         & !isundefined(s.read_data[bank_of(op.qp)].word.current)
    "read data at U belongs to another access";
  return s.read_data[bank_of(op.qp)].word;
end;

function effect_fits(effect: Effect): boolean;
var
  source: Word;
begin
  if !s.stage_u.valid then
    return effect = KEEP;
  end;
  if s.stage_u.kind = SWEEP then
    source := update_source();
    if source.counting then
      return effect = KEEP | effect = DUE;
    end;
    return effect = KEEP;
  end;
  return true;
end;

-- the newest copy of a QP's state word
function newest(qp: Qp): Word;
begin
  for e: Entry do
    if s.merge[e].valid & s.merge[e].tag = qp & s.merge[e].filled then
      return s.merge[e].word;
    end;
  end;
  return s.bank[qp];
end;

function counting_qps(): 0..QPS;
var
  n: 0..QPS;
  word: Word;
begin
  n := 0;
  for q: Qp do
    word := newest(q);
    if word.counting then
      n := n + 1;
    end;
  end;
  return n;
end;

function header_busy(): 0..OUTPUT_DEPTH + 2;
var
  n: 0..OUTPUT_DEPTH + 2;
begin
  n := s.output_count;
  if s.stage_h2.valid then
    n := n + 1;
  end;
  if s.stage_h3.valid then
    n := n + 1;
  end;
  return n;
end;

-- lowest dirty entry, or ENTRIES when none is dirty
function writeback_candidate(): 0..ENTRIES;
begin
  for e: Entry do
    if s.merge[e].valid & s.merge[e].dirty then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- free entry for an allocation, or ENTRIES when none is free
function free_entry(): 0..ENTRIES;
begin
  for e: Entry do
    if !s.merge[e].valid then
      return e;
    end;
  end;
  for e: Entry do
    if !s.merge[e].dirty & s.merge[e].hold = 0 then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure clear_core(var n: State);
begin
  for e: Entry do
    n.merge[e].valid := false;
    undefine n.merge[e].tag;
    undefine n.merge[e].filled;
    undefine n.merge[e].dirty;
    undefine n.merge[e].hold;
    undefine n.merge[e].word;
  end;
  undefine n.stage_a;
  n.stage_a.valid := false;
  undefine n.stage_r;
  n.stage_r.valid := false;
  undefine n.stage_u;
  n.stage_u.valid := false;
  undefine n.last_u;
  n.last_u.valid := false;
  for b: Bank do
    undefine n.macro_out[b];
    n.macro_out[b].valid := false;
    undefine n.read_data[b];
    n.read_data[b].valid := false;
    undefine n.candidate[b];
    n.candidate[b].valid := false;
  end;
  for q: Qp do
    n.ready[q] := false;
    n.owed[q] := false;
  end;
  undefine n.pick;
  n.pick.valid := false;
  undefine n.stage_h2;
  n.stage_h2.valid := false;
  undefine n.stage_h3;
  n.stage_h3.valid := false;
  n.output_count := 0;
  n.pending := 0;
  n.budget := BURST;
  n.a_waited := 0;
end;

procedure init_pass(var n: State);
begin
  for q: Qp do
    n.bank[q] := idle_word();
  end;
end;

startstate "after reset"
begin
  clear_core(s);
  init_pass(s);
  s.phase := OPEN;
  s.bist_start := false;
end;

-- register ring requests between core cycles
rule "CONTROL write starts BIST"
  s.phase = OPEN & !s.bist_start
==>
begin
  s.bist_start := true;
end;

-- offer is a decision for QP offer, nothing (QPS), or a sweep step for QP
-- offer - QPS - 1. taken is hdr_ready, and urgent lets a waiting write-back
-- go ahead of the pipeline's read.
ruleset offer: 0..2*QPS; effect: Effect; taken: boolean; urgent: boolean do
rule "cycle"
  (!taken | s.output_count > 0)
  & (effect = KEEP | s.stage_u.valid)
  & (offer = QPS | (s.phase = OPEN & s.budget > 0 & (offer < QPS | s.pending > 0)))
  & (!urgent | writeback_candidate() < ENTRIES)
  & effect_fits(effect)
==>
var
  n: State;
  port: array [Bank] of boolean;
  pick_ready: boolean;
  picked: boolean;
  masked: 0..QPS;
  a_moves: boolean;
  u_writes: boolean;
  u_changes: boolean;
  u_entry: Entry;
  source: Word;
  word: Word;
  due: boolean;
  e: 0..ENTRIES;
  free: 0..ENTRIES;
  writeback: 0..ENTRIES;
  writeback_bank: Bank;
  hold_delta: array [Entry] of -1..1;
  q: Qp;
  found: boolean;
begin
  n := s;
  for b: Bank do
    port[b] := false;
    undefine n.macro_out[b];
    n.macro_out[b].valid := false;
  end;
  for i: Entry do
    hold_delta[i] := 0;
  end;

  -- BIST sequence after the hold
  if s.phase = MARCH then
    n.phase := INIT;
    for i: Qp do
      undefine n.bank[i];
    end;
    s := n;
    return;
  end;
  if s.phase = INIT then
    init_pass(n);
    n.phase := OPEN;
    s := n;
    return;
  end;
  if s.phase = HOLD & header_busy() = 0 then
    clear_core(n);
    n.bist_start := false;
    n.phase := MARCH;
    s := n;
    return;
  end;

  -- header output
  if taken then
    n.output_count := n.output_count - 1;
  end;
  if s.phase = HOLD & n.output_count > 1 then
    n.output_count := 1;
  end;

  -- H3
  if s.stage_h3.valid & s.phase = OPEN then
    if !s.stage_h3.hit then
      -- A header read leaves the word undefined, since only the pipeline's reads are used.
      assert s.read_data[bank_of(s.stage_h3.qp)].valid
             & s.read_data[bank_of(s.stage_h3.qp)].qp = s.stage_h3.qp
             & isundefined(s.read_data[bank_of(s.stage_h3.qp)].word.current)
        "header read data at H3 belongs to another access";
    end;
    n.output_count := n.output_count + 1;
  end;

  -- H2
  undefine n.stage_h3;
  n.stage_h3.valid := false;
  if s.phase = OPEN then
    n.stage_h3 := s.stage_h2;
  end;

  -- H1
  undefine n.stage_h2;
  n.stage_h2.valid := false;
  pick_ready := s.phase = OPEN & header_busy() < OUTPUT_DEPTH;
  if s.pick.valid & pick_ready then
    q := s.pick.qp;
    e := entry_of(q);
    n.stage_h2.valid := true;
    n.stage_h2.qp := q;
    if e < ENTRIES & s.merge[e].filled then
      n.stage_h2.hit := true;
      word := s.merge[e].word;
    else
      n.stage_h2.hit := false;
      word := s.bank[q];
      port[bank_of(q)] := true;
      n.macro_out[bank_of(q)].valid := true;
      n.macro_out[bank_of(q)].qp := q;
    end;
    assert word.current "header snapshot misses an update";
    undefine n.pick;
    n.pick.valid := false;
  end;

  -- S2
  masked := QPS;
  picked := false;
  if s.phase = OPEN & (!s.pick.valid | pick_ready) then
    for k: Bank do
      if !picked & s.candidate[k].valid then
        picked := true;
        q := s.candidate[k].qp;
        assert s.owed[q] "QP picked twice for one due response";
        masked := q;
        n.pick.valid := true;
        n.pick.qp := q;
      end;
    end;
  end;

  -- S1, lowest ready QP of each group
  for g: Bank do
    undefine n.candidate[g];
    n.candidate[g].valid := false;
    found := false;
    for k: 0..(QPS-1)/BANKS do
      if !found & g + k * BANKS < QPS then
        q := g + k * BANKS;
        found := s.ready[q] & q != masked;
      end;
      if found & !n.candidate[g].valid then
        n.candidate[g].valid := true;
        n.candidate[g].qp := q;
      end;
    end;
  end;

  -- U
  u_writes := false;
  u_changes := false;
  undefine n.last_u;
  n.last_u.valid := false;
  if s.stage_u.valid then
    q := s.stage_u.qp;
    u_entry := s.stage_u.entry;
    assert s.merge[u_entry].valid & s.merge[u_entry].tag = q & s.merge[u_entry].hold > 0
      "entry given away while an update holds it";
    source := update_source();
    assert source.current "update applied to a stale state";

    word := source;
    due := false;
    u_changes := true;
    switch s.stage_u.kind
    case SWEEP:
      u_changes := source.counting;
      if source.counting then
        due := effect = DUE;
        word.counting := !due;
      end;
    case DECISION:
      u_changes := effect != KEEP;
      due := effect = DUE;
      if effect != KEEP then
        word.counting := effect = COUNT;
      end;
    endswitch;

    u_writes := true;
    n.merge[u_entry].filled := true;
    n.merge[u_entry].word := word;
    n.merge[u_entry].dirty := s.merge[u_entry].dirty | u_changes;
    hold_delta[u_entry] := hold_delta[u_entry] - 1;
    n.last_u.valid := true;
    n.last_u.qp := q;
    n.last_u.word := word;
    if word.counting & !source.counting then
      n.pending := n.pending + 1;
    end;
    if source.counting & !word.counting then
      n.pending := n.pending - 1;
    end;
    if due then
      n.ready[q] := true;
      n.owed[q] := true;
    end;
  end;

  -- A pick clears its ready bit after any set from U in the same cycle.
  if picked then
    n.ready[masked] := false;
    n.owed[masked] := false;
  end;

  -- R
  n.stage_u := s.stage_r;

  -- The bypass is kept only for a U that needs it next cycle.
  if n.last_u.valid & (!n.stage_u.valid | n.stage_u.qp != n.last_u.qp) then
    undefine n.last_u;
    n.last_u.valid := false;
  end;

  -- read data registered beside the macro
  for b: Bank do
    n.read_data[b] := s.macro_out[b];
  end;

  -- write-back that has waited goes ahead of the pipeline's read
  writeback := writeback_candidate();
  if writeback < ENTRIES then
    writeback_bank := bank_of(s.merge[writeback].tag);
  end;
  if writeback < ENTRIES & !port[writeback_bank] & urgent then
    port[writeback_bank] := true;
    n.bank[s.merge[writeback].tag] := s.merge[writeback].word;
    if !(u_writes & u_entry = writeback) then
      n.merge[writeback].dirty := false;
    end;
    writeback := ENTRIES;
  end;

  -- A
  a_moves := false;
  undefine n.stage_r;
  n.stage_r.valid := false;
  if s.stage_a.valid then
    q := s.stage_a.qp;
    e := entry_of(q);
    if e < ENTRIES then
      a_moves := true;
      n.stage_r := s.stage_a;
      n.stage_r.entry := e;
      n.stage_r.miss := false;
      hold_delta[e] := hold_delta[e] + 1;
    else
      free := free_entry();
      if free < ENTRIES & !port[bank_of(q)] then
        a_moves := true;
        port[bank_of(q)] := true;
        n.macro_out[bank_of(q)].valid := true;
        n.macro_out[bank_of(q)].qp := q;
        n.macro_out[bank_of(q)].word := s.bank[q];
        n.merge[free].valid := true;
        n.merge[free].tag := q;
        n.merge[free].filled := false;
        n.merge[free].dirty := false;
        n.merge[free].hold := 0;
        undefine n.merge[free].word;
        hold_delta[free] := 1;
        n.stage_r := s.stage_a;
        n.stage_r.entry := free;
        n.stage_r.miss := true;
      end;
    end;
  end;

  -- write-back when the port is free
  if writeback < ENTRIES & !port[writeback_bank] then
    port[writeback_bank] := true;
    n.bank[s.merge[writeback].tag] := s.merge[writeback].word;
    if !(u_writes & u_entry = writeback) then
      n.merge[writeback].dirty := false;
    end;
  end;

  -- hold counts
  for i: Entry do
    if n.merge[i].valid then
      n.merge[i].hold := n.merge[i].hold + hold_delta[i];
    end;
  end;

  -- BIST would clear any stall, so a bound on the wait at A stands in for the drain check.
  if s.stage_a.valid & !a_moves then
    assert s.a_waited + 1 < A_WAIT_LIMIT "operation waits at A without bound";
    n.a_waited := s.a_waited + 1;
  else
    n.a_waited := 0;
  end;

  -- intake: a decision or a sweep step
  if a_moves | !s.stage_a.valid then
    undefine n.stage_a;
    n.stage_a.valid := false;
  end;
  if s.phase = OPEN & !n.stage_a.valid then
    if offer != QPS then
      n.budget := s.budget - 1;
    end;
    if offer > QPS then
      n.stage_a.valid := true;
      n.stage_a.kind := SWEEP;
      n.stage_a.qp := offer - QPS - 1;
    elsif offer < QPS then
      n.stage_a.valid := true;
      n.stage_a.kind := DECISION;
      n.stage_a.qp := offer;
    end;
  end;

  -- A new burst starts once the last one has left the pipeline.
  if !n.stage_a.valid & !n.stage_r.valid & !n.stage_u.valid & !n.pick.valid
     & !n.stage_h2.valid & !n.stage_h3.valid & n.output_count = 0
     & forall g: Bank do !n.candidate[g].valid end
     & forall i: Qp do !n.ready[i] end then
    n.budget := BURST;
  end;

  -- An update leaves every other copy of the QP's word stale.
  if u_writes & u_changes then
    q := s.stage_u.qp;
    make_stale(n.bank[q]);
    for b: Bank do
      if n.macro_out[b].valid & n.macro_out[b].qp = q
         & !isundefined(n.macro_out[b].word.current) then
        make_stale(n.macro_out[b].word);
      end;
      if n.read_data[b].valid & n.read_data[b].qp = q
         & !isundefined(n.read_data[b].word.current) then
        make_stale(n.read_data[b].word);
      end;
    end;
  end;

  if s.bist_start then
    n.phase := HOLD;
    n.bist_start := false;
  end;

  s := n;
end;
end;

-- ownership
invariant "one QP in one entry"
  forall i: Entry do forall j: Entry do
    i = j | !s.merge[i].valid | !s.merge[j].valid | s.merge[i].tag != s.merge[j].tag
  end end;

invariant "hold counts match the updates in flight"
  forall i: Entry do
    !s.merge[i].valid
    | s.merge[i].hold
      = (s.stage_r.valid & s.stage_r.entry = i ? 1 : 0)
      + (s.stage_u.valid & s.stage_u.entry = i ? 1 : 0)
  end;

invariant "updates in flight own their entry"
  (!s.stage_r.valid | (s.merge[s.stage_r.entry].valid & s.merge[s.stage_r.entry].tag = s.stage_r.qp))
  & (!s.stage_u.valid | (s.merge[s.stage_u.entry].valid & s.merge[s.stage_u.entry].tag = s.stage_u.qp));

-- data
invariant "bank and merge buffer hold the newest state"
  s.phase = MARCH | s.phase = INIT
  | forall q: Qp do
      exists i: Entry do
        s.merge[i].valid & s.merge[i].tag = q & s.merge[i].filled
        & s.merge[i].word.current & (s.merge[i].dirty | s.bank[q].current)
      end
      | (s.bank[q].current
         & forall i: Entry do
             !s.merge[i].valid | s.merge[i].tag != q | !s.merge[i].filled
           end)
    end;

invariant "pending count is exact"
  s.phase = MARCH | s.phase = INIT | s.pending = counting_qps();

-- BIST
invariant "no header leaves during BIST"
  (s.phase != MARCH & s.phase != INIT) | s.output_count = 0;

liveness "pipeline drains"
  s.phase = OPEN & !s.bist_start & !s.stage_a.valid & !s.stage_r.valid & !s.stage_u.valid
  & !s.pick.valid & !s.stage_h2.valid & !s.stage_h3.valid & s.output_count = 0
  & s.pending = 0
  & forall q: Qp do !s.ready[q] end
  & forall i: Entry do !s.merge[i].valid | !s.merge[i].dirty end;
