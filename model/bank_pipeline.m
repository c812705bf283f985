-- ---------------------------------------------------------------------
-- bank_pipeline.m
-- Admission, pick and delivery pipelines, cycle by cycle
-- ---------------------------------------------------------------------

const
  -- Planted fault: 0 none
  --   1 an append to an empty queue writes the head into the dequeue word
  --   2 delivered totals copied into the enqueue word when its port is free
  --   3 forwarding from the write-back registers only
  --   4 stage W removes a head that waits for its barrier
  --   5 the first-flag search at stage M also finds the entry removed at W
  --   6 delivery counted at removal instead of at the last beat
  FAULT          : 0;

  -- Cycles from the ready bits that a pick is chosen from to the pick
  -- register. The RTL has 2 (stages 1 and 2). A retimed ready update would
  -- add one.
  PICK_DELAY     : 2;

  -- 1 lets out_ready be low, 0 holds it high
  STALLS         : 1;

  -- 1 checks that every state can drain. rumur proves this on one thread,
  -- so it is run only on the smaller state space without stalls.
  DRAIN          : 0;

  -- sizes
  FUNCTIONS      : 2;
  ENTRIES        : 3;
  COUNT_MODULUS  : 4;

  -- limits, the same for both classes
  MINIMUM        : 1;
  POOL           : 1;
  CEILING        : 2;

type
  function_t     : scalarset(FUNCTIONS);
  class_t        : enum { POSTED, NONPOSTED };
  entry_t        : scalarset(ENTRIES);
  count_t        : 0 .. COUNT_MODULUS - 1;
  depth_t        : 0 .. ENTRIES;
  slot_t         : 0 .. ENTRIES - 1;
  charge_t       : enum { MIN_CHARGE, POOL_CHARGE, WINDOW_CHARGE };
  entry_state_t  : enum { FREE, ADMITTING, QUEUED, READOUT, LEAVING };

  -- per-entry flops, with the descriptor of a removed entry
  entry_r : record
    state        : entry_state_t;
    func         : function_t;
    class        : class_t;
    link         : entry_t;
    first        : boolean;
    wait         : boolean;
    barrier      : entry_t;
    charge       : charge_t;
    ahead        : depth_t;
    delivered    : count_t;
  end;

  -- memory words of one function
  enqueue_word_r : record
    tail         : array [class_t] of entry_t;
    total        : array [class_t] of count_t;
    delivered    : array [class_t] of count_t;
    stale        : boolean;
  end;

  dequeue_word_r : record
    head         : array [class_t] of entry_t;
    total        : array [class_t] of count_t;
  end;

  totals_r : array [class_t] of count_t;
  ready_r  : array [function_t] of array [class_t] of boolean;

  -- inputs of one cycle
  input_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
  end;

  -- bank_admit stages
  read_stage_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
    word         : enqueue_word_r;
    delivered    : totals_r;
  end;

  commit_stage_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
    word         : enqueue_word_r;
    held         : count_t;
    tail_match   : array [entry_t] of boolean;
    posted_match : array [entry_t] of boolean;
  end;

  admit_back_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
    word         : enqueue_word_r;
  end;

  total_write_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    value        : count_t;
  end;

  -- bank_deliver stages
  head_stage_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    word         : dequeue_word_r;
  end;

  take_stage_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
    word         : dequeue_word_r;
  end;

  deliver_back_r : record
    valid        : boolean;
    func         : function_t;
    word         : dequeue_word_r;
    class        : class_t;
    charge       : charge_t;
  end;

  head_write_r : record
    valid        : boolean;
    func         : function_t;
    class        : class_t;
    entry        : entry_t;
  end;

  -- removed entries in order: output register, header slot, descriptors
  readout_r : record
    count        : depth_t;
    slot         : array [slot_t] of entry_t;
    out_valid    : boolean;
    header_valid : boolean;
  end;

  leaving_r : record
    valid        : boolean;
    entry        : entry_t;
  end;

  ghost_queue_r : record
    count        : depth_t;
    slot         : array [slot_t] of entry_t;
  end;

var
  -- memories
  enqueue_memory   : array [function_t] of enqueue_word_r;
  delivered_memory : array [function_t] of totals_r;
  dequeue_memory   : array [function_t] of dequeue_word_r;

  -- flops
  entry            : array [entry_t] of entry_r;
  ready            : ready_r;
  ready_seen       : array [1 .. PICK_DELAY] of ready_r;
  pool_use         : array [class_t] of 0 .. POOL;

  -- bank_admit
  read_stage       : read_stage_r;
  commit_stage     : commit_stage_r;
  admit_back       : admit_back_r;

  -- bank_deliver
  head_stage       : head_stage_r;
  take_stage       : take_stage_r;
  deliver_back     : deliver_back_r;
  head_write       : head_write_r;
  readout          : readout_r;
  leaving          : leaving_r;

  -- reference queues
  ghost            : array [function_t] of array [class_t] of ghost_queue_r;

-- ---------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------

function increment(x : count_t) : count_t;
begin
  return (x + 1) % COUNT_MODULUS;
end;

function difference(a : count_t; b : count_t) : count_t;
begin
  return (a + COUNT_MODULUS - b) % COUNT_MODULUS;
end;

-- Counters are kept relative to the enqueued total of their queue, and
-- every copy is shifted back by one at an append. The bank uses only
-- differences, so no behaviour is lost.
procedure rebase(var x : count_t);
begin
  if !isundefined(x) then
    x := (x + COUNT_MODULUS - 1) % COUNT_MODULUS;
  end;
end;

procedure rebase_enqueue(var w : enqueue_word_r; c : class_t);
begin
  rebase(w.total[c]);
  rebase(w.delivered[c]);
end;

procedure rebase_queue(f : function_t; c : class_t);
begin
  rebase_enqueue(enqueue_memory[f], c);
  rebase(delivered_memory[f][c]);
  rebase(dequeue_memory[f].total[c]);

  if read_stage.valid & read_stage.func = f then
    rebase_enqueue(read_stage.word, c);
    rebase(read_stage.delivered[c]);
  end;
  if commit_stage.valid & commit_stage.func = f then
    rebase_enqueue(commit_stage.word, c);
  end;
  if admit_back.valid & admit_back.func = f then
    rebase_enqueue(admit_back.word, c);
  end;

  if head_stage.valid & head_stage.func = f then
    rebase(head_stage.word.total[c]);
  end;
  if take_stage.valid & take_stage.func = f then
    rebase(take_stage.word.total[c]);
  end;
  if deliver_back.valid & deliver_back.func = f then
    rebase(deliver_back.word.total[c]);
  end;

  for e : entry_t do
    if (entry[e].state = READOUT | entry[e].state = LEAVING) &
       entry[e].func = f & entry[e].class = c then
      rebase(entry[e].delivered);
    end;
  end;
end;

-- TLPs of a queue that hold an entry: queued, in readout, or leaving
function held(f : function_t; c : class_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state != FREE & entry[e].state != ADMITTING &
       entry[e].func = f & entry[e].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries() : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_queue(e : entry_t; f : function_t; c : class_t) : boolean;
begin
  return entry[e].state = QUEUED & entry[e].func = f & entry[e].class = c;
end;

procedure ghost_push(f : function_t; c : class_t; e : entry_t);
begin
  ghost[f][c].slot[ghost[f][c].count] := e;
  ghost[f][c].count := ghost[f][c].count + 1;
end;

procedure ghost_pop(f : function_t; c : class_t);
begin
  for s : slot_t do
    if s + 1 < ghost[f][c].count then
      ghost[f][c].slot[s] := ghost[f][c].slot[s + 1];
    else
      undefine ghost[f][c].slot[s];
    end;
  end;
  ghost[f][c].count := ghost[f][c].count - 1;
end;

procedure readout_push(e : entry_t);
begin
  readout.slot[readout.count] := e;
  readout.count := readout.count + 1;
end;

procedure readout_pop();
begin
  for s : slot_t do
    if s + 1 < readout.count then
      readout.slot[s] := readout.slot[s + 1];
    else
      undefine readout.slot[s];
    end;
  end;
  readout.count := readout.count - 1;
end;

-- ---------------------------------------------------------------------
-- Forwarding
-- ---------------------------------------------------------------------

-- A read in the cycle of a write to the same row returns the old word, so
-- the RTL forwards the word written in the read cycle as well as the one in
-- the write-back register. That older word is exactly what the write put
-- into the row, so the model reads the memory one cycle late, in the cycle
-- that first uses the word, and keeps no older register. Fault 3 reads at
-- the true cycle and forwards the write-back register only.
function enqueue_word(f : function_t; early : enqueue_word_r) : enqueue_word_r;
begin
  if admit_back.valid & admit_back.func = f then
    return admit_back.word;
  end;
  if FAULT = 3 then
    return early;
  end;
  return enqueue_memory[f];
end;

function dequeue_word(f : function_t; early : dequeue_word_r) : dequeue_word_r;
begin
  if deliver_back.valid & deliver_back.func = f then
    return deliver_back.word;
  end;
  if FAULT = 3 then
    return early;
  end;
  return dequeue_memory[f];
end;

-- ---------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------

procedure clock(tlp : input_r; pick : input_r; out_ready : boolean);
var
  -- delivery point
  total_write  : total_write_r;
  pool_release : boolean;
  release_class : class_t;

  -- readout
  advance      : boolean;
  leaves       : boolean;
  load_header  : boolean;
  slot_free    : boolean;
  descriptors  : depth_t;
  issue        : boolean;
  next_out     : boolean;
  next_header  : boolean;

  -- stage W
  w_valid      : boolean;
  w_func       : function_t;
  w_class      : class_t;
  w_entry      : entry_t;
  w_next       : entry_t;
  w_word       : dequeue_word_r;
  w_released   : boolean;

  -- stage M
  m_word       : dequeue_word_r;
  m_head       : entry_t;
  m_found      : boolean;
  m_left       : depth_t;
  next_take    : take_stage_r;

  -- commit
  a_valid      : boolean;
  a_func       : function_t;
  a_class      : class_t;
  a_entry      : entry_t;
  a_word       : enqueue_word_r;
  a_held       : count_t;
  a_same_function : boolean;
  a_same_queue : boolean;
  a_posted_fresh : boolean;
  a_charge     : charge_t;
  a_tail       : entry_t;
  a_posted_tail : entry_t;
  a_first      : boolean;
  a_wait       : boolean;
  a_ahead      : depth_t;
  a_left       : depth_t;
  next_back    : admit_back_r;

  -- stage 2 of bank_admit
  r_word       : enqueue_word_r;
  r_delivered  : totals_r;
  next_commit  : commit_stage_r;

  -- new reads
  next_read    : read_stage_r;
  next_head    : head_stage_r;
  new_entry    : entry_t;
  admit_port   : boolean;
  next_deliver_back : deliver_back_r;
begin
  -- -------------------------------------------------------------------
  -- Delivery point, one cycle after the last beat on out_
  -- -------------------------------------------------------------------

  undefine total_write;
  total_write.valid := false;
  pool_release := false;

  if FAULT = 6 then
    -- counted at removal, from the dequeue write-back register
    if deliver_back.valid then
      total_write.valid := true;
      total_write.func := deliver_back.func;
      total_write.class := deliver_back.class;
      total_write.value := deliver_back.word.total[deliver_back.class];
      pool_release := deliver_back.charge = POOL_CHARGE;
      release_class := deliver_back.class;
    end;
  elsif leaving.valid then
    total_write.valid := true;
    total_write.func := entry[leaving.entry].func;
    total_write.class := entry[leaving.entry].class;
    total_write.value := entry[leaving.entry].delivered;
    pool_release := entry[leaving.entry].charge = POOL_CHARGE;
    release_class := entry[leaving.entry].class;
  end;

  -- -------------------------------------------------------------------
  -- Stage W: barrier check and removal
  -- -------------------------------------------------------------------

  w_valid := take_stage.valid;
  if w_valid then
    w_func := take_stage.func;
    w_class := take_stage.class;
    w_entry := take_stage.entry;

    -- a head that waits is dropped and nothing changes
    if FAULT != 4 & entry[w_entry].wait then
      w_valid := false;
    end;
  end;

  if w_valid then
    if !in_queue(w_entry, w_func, w_class) then
      error "stage W removes an entry outside the picked queue";
    end;
    if ghost[w_func][w_class].slot[0] != w_entry then
      error "removed TLP is not the oldest of its queue";
    end;
    if entry[w_entry].ahead > 0 then
      error "non-posted TLP removed ahead of an earlier posted TLP";
    end;

    w_word := take_stage.word;
    if isundefined(entry[w_entry].link) then
      undefine w_word.head[w_class];
    else
      w_next := entry[w_entry].link;
      w_word.head[w_class] := w_next;
    end;
    w_word.total[w_class] := increment(w_word.total[w_class]);
  end;

  -- -------------------------------------------------------------------
  -- Stage M: head of the picked queue
  -- -------------------------------------------------------------------

  undefine next_take;
  next_take.valid := false;

  if head_stage.valid then
    if w_valid & w_func = head_stage.func then
      m_word := w_word;
    else
      m_word := dequeue_word(head_stage.func, head_stage.word);
    end;

    m_found := false;
    if !isundefined(m_word.head[head_stage.class]) then
      m_found := true;
      m_head := m_word.head[head_stage.class];
    else
      for e : entry_t do
        if entry[e].state = QUEUED & entry[e].first &
           entry[e].func = head_stage.func & entry[e].class = head_stage.class &
           (FAULT = 5 | !(w_valid & e = w_entry)) then
          if m_found then
            error "two first entries in one queue";
          end;
          m_found := true;
          m_head := e;
        end;
      end;
    end;

    -- the queue as it stands after this cycle's removal
    m_left := ghost[head_stage.func][head_stage.class].count;
    if w_valid & w_func = head_stage.func & w_class = head_stage.class then
      m_left := m_left - 1;
    end;

    if m_found then
      if m_left = 0 then
        error "stage M finds a head in an empty queue";
      end;
      if ghost[head_stage.func][head_stage.class].slot[ghost[head_stage.func][head_stage.class].count - m_left] != m_head then
        error "stage M takes a head that is not the oldest of its queue";
      end;
      next_take.valid := true;
      next_take.func := head_stage.func;
      next_take.class := head_stage.class;
      next_take.entry := m_head;
      next_take.word := m_word;
    elsif m_left > 0 then
      error "stage M drops the pick of a queue that holds a TLP";
    end;
  end;

  -- -------------------------------------------------------------------
  -- bank_admit commit: held count, charge, append
  -- -------------------------------------------------------------------

  undefine next_back;
  next_back.valid := false;

  a_valid := commit_stage.valid;
  if a_valid then
    a_func := commit_stage.func;
    a_class := commit_stage.class;
    a_entry := commit_stage.entry;

    a_same_function := admit_back.valid & admit_back.func = a_func;
    a_same_queue := a_same_function & admit_back.class = a_class;
    a_posted_fresh := a_same_function & admit_back.class = POSTED;
    if a_same_function then
      a_word := admit_back.word;
    else
      a_word := commit_stage.word;
    end;

    -- charge
    a_held := commit_stage.held;
    if a_same_queue then
      a_held := increment(a_held);
    end;
    if a_held != held(a_func, a_class) then
      error "held count used for the charge differs from the TLPs holding an entry";
    end;
    if a_held < MINIMUM then
      a_charge := MIN_CHARGE;
    elsif a_held < CEILING & pool_use[a_class] < POOL then
      a_charge := POOL_CHARGE;
    else
      a_charge := WINDOW_CHARGE;
    end;

    -- removals apply first
    if a_same_queue then
      a_tail := admit_back.entry;
      a_first := false;
    else
      a_first := isundefined(a_word.tail[a_class]);
      if !a_first then
        a_tail := a_word.tail[a_class];
        a_first := !commit_stage.tail_match[a_tail] | (w_valid & w_entry = a_tail);
      end;
    end;

    a_left := ghost[a_func][a_class].count;
    if w_valid & w_func = a_func & w_class = a_class then
      a_left := a_left - 1;
    end;
    if a_first & a_left > 0 then
      error "append treats a non-empty queue as empty";
    end;
    if !a_first & (a_left = 0 | ghost[a_func][a_class].slot[ghost[a_func][a_class].count - 1] != a_tail) then
      error "append links behind an entry that is not the tail";
    end;

    -- posted barrier
    if a_posted_fresh then
      a_posted_tail := admit_back.entry;
      a_wait := a_class = NONPOSTED;
    else
      a_wait := a_class = NONPOSTED & !isundefined(a_word.tail[POSTED]);
      if a_wait then
        a_posted_tail := a_word.tail[POSTED];
        a_wait := commit_stage.posted_match[a_posted_tail] & !(w_valid & w_entry = a_posted_tail);
      end;
    end;
    a_ahead := ghost[a_func][POSTED].count;
    if w_valid & w_func = a_func & w_class = POSTED then
      a_ahead := a_ahead - 1;
    end;

    a_word.tail[a_class] := a_entry;
    a_word.total[a_class] := increment(a_word.total[a_class]);

    next_back.valid := true;
    next_back.func := a_func;
    next_back.class := a_class;
    next_back.entry := a_entry;
    next_back.word := a_word;
  end;

  -- -------------------------------------------------------------------
  -- bank_admit stage 2: forwarding and held count
  -- -------------------------------------------------------------------

  undefine next_commit;
  next_commit.valid := false;

  if read_stage.valid then
    r_word := enqueue_word(read_stage.func, read_stage.word);

    if FAULT = 2 then
      r_delivered := r_word.delivered;
    else
      if FAULT = 3 then
        r_delivered := read_stage.delivered;
      else
        r_delivered := delivered_memory[read_stage.func];
      end;
      if total_write.valid & total_write.func = read_stage.func then
        r_delivered[total_write.class] := total_write.value;
      end;
    end;

    next_commit.valid := true;
    next_commit.func := read_stage.func;
    next_commit.class := read_stage.class;
    next_commit.entry := read_stage.entry;
    next_commit.word := r_word;
    next_commit.held := difference(r_word.total[read_stage.class], r_delivered[read_stage.class]);

    -- queue matches for the append, a cycle ahead of it
    for e : entry_t do
      next_commit.tail_match[e] := in_queue(e, read_stage.func, read_stage.class) & !(w_valid & w_entry = e);
      next_commit.posted_match[e] := in_queue(e, read_stage.func, POSTED) & !(w_valid & w_entry = e);
    end;
  end;

  -- -------------------------------------------------------------------
  -- Memory reads (old contents)
  -- -------------------------------------------------------------------

  undefine next_read;
  next_read.valid := tlp.valid;
  if tlp.valid then
    for e : entry_t do
      if entry[e].state = FREE then
        new_entry := e;
      end;
    end;
    next_read.func := tlp.func;
    next_read.class := tlp.class;
    next_read.entry := new_entry;
    if FAULT = 3 then
      next_read.word := enqueue_memory[tlp.func];
      next_read.delivered := delivered_memory[tlp.func];
    end;
  end;

  -- the pick register reads the dequeue word
  undefine next_head;
  next_head.valid := pick.valid;
  if pick.valid then
    next_head.func := pick.func;
    next_head.class := pick.class;
    if FAULT = 3 then
      next_head.word := dequeue_memory[pick.func];
    end;
  end;

  -- -------------------------------------------------------------------
  -- Memory writes
  -- -------------------------------------------------------------------

  admit_port := admit_back.valid;
  if admit_back.valid then
    enqueue_memory[admit_back.func].tail := admit_back.word.tail;
    enqueue_memory[admit_back.func].total := admit_back.word.total;
  end;

  if deliver_back.valid then
    dequeue_memory[deliver_back.func] := deliver_back.word;
  end;

  if total_write.valid then
    delivered_memory[total_write.func][total_write.class] := total_write.value;
    if FAULT = 2 then
      -- the copy waits for a free enqueue write port
      if admit_port then
        enqueue_memory[total_write.func].stale := true;
      else
        enqueue_memory[total_write.func].delivered[total_write.class] := total_write.value;
      end;
    end;
  end;

  if FAULT = 2 & !admit_port then
    for f : function_t do
      if enqueue_memory[f].stale & !(total_write.valid & total_write.func = f) then
        enqueue_memory[f].delivered := delivered_memory[f];
        enqueue_memory[f].stale := false;
      end;
    end;
  end;

  -- the delivery write has the dequeue ports, so the head write is lost
  if FAULT = 1 & head_write.valid & !deliver_back.valid then
    dequeue_memory[head_write.func].head[head_write.class] := head_write.entry;
  end;

  -- -------------------------------------------------------------------
  -- Delivery point: entry freed, pool released
  -- -------------------------------------------------------------------

  if pool_release then
    pool_use[release_class] := pool_use[release_class] - 1;
  end;

  if leaving.valid then
    undefine entry[leaving.entry];
    entry[leaving.entry].state := FREE;
  end;
  undefine leaving;
  leaving.valid := false;

  -- -------------------------------------------------------------------
  -- Readout: output register, header slot, descriptor queue
  -- -------------------------------------------------------------------

  advance := !readout.out_valid | out_ready;
  leaves := readout.out_valid & out_ready;
  load_header := advance & readout.header_valid;
  slot_free := !readout.header_valid | load_header;
  descriptors := readout.count;
  if readout.out_valid then
    descriptors := descriptors - 1;
  end;
  if readout.header_valid then
    descriptors := descriptors - 1;
  end;
  issue := descriptors > 0 | w_valid;

  if advance then
    next_out := load_header;
  else
    next_out := readout.out_valid;
  end;
  if slot_free then
    next_header := issue;
  else
    next_header := readout.header_valid;
  end;

  if leaves then
    leaving.valid := true;
    leaving.entry := readout.slot[0];
    entry[readout.slot[0]].state := LEAVING;
    readout_pop();
  end;
  if w_valid then
    readout_push(w_entry);
  end;
  readout.out_valid := next_out;
  readout.header_valid := next_header;

  -- -------------------------------------------------------------------
  -- Flops: removal at stage W
  -- -------------------------------------------------------------------

  if w_valid then
    ghost_pop(w_func, w_class);

    if isundefined(entry[w_entry].link) then
      ready[w_func][w_class] := false;
    else
      ready[w_func][w_class] := !entry[w_next].wait;
    end;

    -- posted barrier removed
    if w_class = POSTED then
      w_released := false;
      for e : entry_t do
        if entry[e].state = QUEUED & entry[e].func = w_func & entry[e].class = NONPOSTED then
          if entry[e].ahead > 0 then
            entry[e].ahead := entry[e].ahead - 1;
          end;
          if entry[e].wait & entry[e].barrier = w_entry then
            entry[e].wait := false;
            undefine entry[e].barrier;
            w_released := true;
          end;
        end;
      end;
      if w_released then
        ready[w_func][NONPOSTED] := true;
      end;
    end;

    entry[w_entry].state := READOUT;
    undefine entry[w_entry].link;
    undefine entry[w_entry].first;
    undefine entry[w_entry].wait;
    undefine entry[w_entry].barrier;
    undefine entry[w_entry].ahead;
    entry[w_entry].delivered := w_word.total[w_class];
  end;

  -- -------------------------------------------------------------------
  -- Flops: append at the commit
  -- -------------------------------------------------------------------

  undefine head_write;
  head_write.valid := false;

  if a_valid then
    entry[a_entry].state := QUEUED;
    entry[a_entry].charge := a_charge;
    entry[a_entry].wait := a_wait;
    entry[a_entry].first := false;
    if a_wait then
      entry[a_entry].barrier := a_posted_tail;
    end;
    if a_class = NONPOSTED then
      entry[a_entry].ahead := a_ahead;
    else
      entry[a_entry].ahead := 0;
    end;
    if a_charge = POOL_CHARGE then
      pool_use[a_class] := pool_use[a_class] + 1;
    end;

    -- an append that finds its queue empty wins the ready bit
    if a_first then
      if FAULT = 1 then
        head_write.valid := true;
        head_write.func := a_func;
        head_write.class := a_class;
        head_write.entry := a_entry;
      else
        entry[a_entry].first := true;
      end;
      ready[a_func][a_class] := !a_wait;
    else
      entry[a_tail].link := a_entry;
    end;
    ghost_push(a_func, a_class, a_entry);
  end;

  -- -------------------------------------------------------------------
  -- Stage registers
  -- -------------------------------------------------------------------

  undefine next_deliver_back;
  next_deliver_back.valid := w_valid;
  if w_valid then
    next_deliver_back.func := w_func;
    next_deliver_back.word := w_word;
    if FAULT = 6 then
      next_deliver_back.class := w_class;
      next_deliver_back.charge := entry[w_entry].charge;
    end;
  end;

  admit_back := next_back;
  commit_stage := next_commit;
  read_stage := next_read;
  if tlp.valid then
    entry[new_entry].state := ADMITTING;
    entry[new_entry].func := tlp.func;
    entry[new_entry].class := tlp.class;
  end;

  deliver_back := next_deliver_back;
  take_stage := next_take;
  head_stage := next_head;

  if a_valid then
    rebase_queue(a_func, a_class);
  end;
end;

-- ready_seen[k] holds the ready bits of k cycles ago. The pick register
-- takes any queue that was ready PICK_DELAY cycles ago, which covers the
-- round robin and its ranking of picks in flight. Deciding the pick only
-- here keeps fewer states than carrying it through stages 1 and 2.
procedure cycle(tlp : input_r; pick : input_r; out_ready : boolean);
var
  seen : ready_r;
begin
  seen := ready;
  clock(tlp, pick, out_ready);
  for k : 1 .. PICK_DELAY - 1 do
    ready_seen[PICK_DELAY + 1 - k] := ready_seen[PICK_DELAY - k];
  end;
  ready_seen[1] := seen;
end;

-- out_ready matters only with a beat in the output register
function output_choice(out_ready : boolean) : boolean;
begin
  if !readout.out_valid then
    return !out_ready;
  end;
  return out_ready | STALLS = 1;
end;

-- ---------------------------------------------------------------------
-- Rules: one rule is one core_clk cycle
-- ---------------------------------------------------------------------

ruleset out_ready : boolean do
  rule "idle"
    output_choice(out_ready)
  ==>
  var
    none : input_r;
  begin
    undefine none;
    none.valid := false;
    cycle(none, none, out_ready);
  end;
end;

ruleset f : function_t; c : class_t; out_ready : boolean do
  rule "TLP"
    output_choice(out_ready) &
    free_entries() > 0
  ==>
  var
    none : input_r;
    tlp  : input_r;
  begin
    undefine none;
    none.valid := false;
    tlp.valid := true;
    tlp.func := f;
    tlp.class := c;
    cycle(tlp, none, out_ready);
  end;
end;

ruleset f : function_t; c : class_t; out_ready : boolean do
  rule "pick"
    output_choice(out_ready) &
    ready_seen[PICK_DELAY][f][c]
  ==>
  var
    none : input_r;
    pick : input_r;
  begin
    undefine none;
    none.valid := false;
    pick.valid := true;
    pick.func := f;
    pick.class := c;
    cycle(none, pick, out_ready);
  end;
end;

ruleset f : function_t; c : class_t; g : function_t; k : class_t; out_ready : boolean do
  rule "TLP and pick"
    output_choice(out_ready) &
    free_entries() > 0 &
    ready_seen[PICK_DELAY][g][k]
  ==>
  var
    tlp  : input_r;
    pick : input_r;
  begin
    tlp.valid := true;
    tlp.func := f;
    tlp.class := c;
    pick.valid := true;
    pick.func := g;
    pick.class := k;
    cycle(tlp, pick, out_ready);
  end;
end;

-- ---------------------------------------------------------------------
-- Reset, after the initialization pass
-- ---------------------------------------------------------------------

startstate
begin
  for f : function_t do
    for c : class_t do
      undefine enqueue_memory[f].tail[c];
      enqueue_memory[f].total[c] := 0;
      if FAULT = 2 then
        enqueue_memory[f].delivered[c] := 0;
      else
        undefine enqueue_memory[f].delivered[c];
      end;
      delivered_memory[f][c] := 0;
      undefine dequeue_memory[f].head[c];
      dequeue_memory[f].total[c] := 0;
      ready[f][c] := false;
      for k : 1 .. PICK_DELAY do
        ready_seen[k][f][c] := false;
      end;
      undefine ghost[f][c];
      ghost[f][c].count := 0;
    end;
    if FAULT = 2 then
      enqueue_memory[f].stale := false;
    else
      undefine enqueue_memory[f].stale;
    end;
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  for c : class_t do
    pool_use[c] := 0;
  end;

  undefine read_stage;
  read_stage.valid := false;
  undefine commit_stage;
  commit_stage.valid := false;
  undefine admit_back;
  admit_back.valid := false;
  undefine head_stage;
  head_stage.valid := false;
  undefine take_stage;
  take_stage.valid := false;
  undefine deliver_back;
  deliver_back.valid := false;
  undefine head_write;
  head_write.valid := false;
  undefine readout;
  readout.count := 0;
  readout.out_valid := false;
  readout.header_valid := false;
  undefine leaving;
  leaving.valid := false;
end;

-- ---------------------------------------------------------------------
-- Ownership
-- ---------------------------------------------------------------------

function ghost_places(e : entry_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for f : function_t do
    for c : class_t do
      for s : slot_t do
        if s < ghost[f][c].count & ghost[f][c].slot[s] = e then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function readout_places(e : entry_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for s : slot_t do
    if s < readout.count & readout.slot[s] = e then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every queued entry is in exactly one queue, and no other entry"
  forall e : entry_t do
    (entry[e].state = QUEUED & ghost_places(e) = 1) |
    (entry[e].state != QUEUED & ghost_places(e) = 0)
  end;

invariant "every removed entry is in readout once, in removal order"
  forall e : entry_t do
    (entry[e].state = READOUT & readout_places(e) = 1) |
    (entry[e].state != READOUT & readout_places(e) = 0)
  end;

invariant "an admitting entry is in the admission pipeline"
  forall e : entry_t do
    entry[e].state = ADMITTING ->
      ((read_stage.valid & read_stage.entry = e) | (commit_stage.valid & commit_stage.entry = e))
  end;

invariant "a leaving entry is in the delivery register"
  forall e : entry_t do
    entry[e].state = LEAVING -> (leaving.valid & leaving.entry = e)
  end;

invariant "every link follows its queue"
  forall f : function_t do forall c : class_t do forall s : slot_t do
    s < ghost[f][c].count ->
      (s + 1 < ghost[f][c].count
         -> (!isundefined(entry[ghost[f][c].slot[s]].link) &
             entry[ghost[f][c].slot[s]].link = ghost[f][c].slot[s + 1])) &
      (s + 1 = ghost[f][c].count -> isundefined(entry[ghost[f][c].slot[s]].link))
  end end end;

-- ---------------------------------------------------------------------
-- Queue state in flops
-- ---------------------------------------------------------------------

invariant "ready bit is a non-empty queue whose head does not wait"
  forall f : function_t do forall c : class_t do
    ready[f][c] = (ghost[f][c].count > 0 & !entry[ghost[f][c].slot[0]].wait)
  end end;

invariant "wait flag set exactly while an earlier posted TLP is queued"
  forall e : entry_t do
    (entry[e].state = QUEUED & entry[e].class = NONPOSTED) ->
      (entry[e].wait = (entry[e].ahead > 0))
  end;

-- ---------------------------------------------------------------------
-- Charges
-- ---------------------------------------------------------------------

function charged(c : class_t; k : charge_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state != FREE & entry[e].state != ADMITTING &
       entry[e].class = c & entry[e].charge = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function charged_to_minimum(f : function_t; c : class_t) : depth_t;
var
  n : depth_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state != FREE & entry[e].state != ADMITTING &
       entry[e].func = f & entry[e].class = c & entry[e].charge = MIN_CHARGE then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "pool use matches the pool-charged TLPs that hold an entry"
  forall c : class_t do
    pool_use[c] = charged(c, POOL_CHARGE)
  end;

invariant "minimum-charged TLPs of a queue never pass the minimum"
  forall f : function_t do forall c : class_t do
    charged_to_minimum(f, c) <= MINIMUM
  end end;

-- ---------------------------------------------------------------------
-- Deadlock
-- ---------------------------------------------------------------------

liveness "every TLP leaves and every entry is freed"
  DRAIN = 0 |
  (forall e : entry_t do entry[e].state = FREE end) &
  !read_stage.valid & !commit_stage.valid & !head_stage.valid & !take_stage.valid;
