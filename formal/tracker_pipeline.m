-- ============================================================================
-- tracker_pipeline.m
-- Bank-tracker pipeline, queues and forwarding per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Two ranks with one bank each share one bank-table macro and one histogram
-- macro, as ranks 0 and 4 do. MR_SIDE selects the MR macro and its MRW queue
-- instead of the bank side. The two share no macro, queue or port, and run
-- together their states multiply past the time limit. RAA and histogram words are counters modulo COUNT_MOD and column
-- times toggle, so that a lost or doubled update always shows.
const
  RANKS       : 2;
  BANKS       : 1;
  WORDS       : RANKS * BANKS;
  COUNT_MOD   : 3;
  COL_MOD     : 2;
  COL_QUEUE   : 2;
  CHIPS       : 2;
  MR_ADDRS    : 2;
  MR_VALUES   : 2;
  MRW_QUEUE   : 2;
  EVENT_QUEUE : 2;
  IDLE_LIMIT  : 12;
  MR_SIDE     : false;
  CODES       : 1 + 4 * WORDS + RANKS + CHIPS * MR_ADDRS * MR_VALUES;

type
  rank_t   : 0 .. RANKS - 1;
  word_t   : 0 .. WORDS - 1;
  count_t  : 0 .. COUNT_MOD - 1;
  col_t    : 0 .. COL_MOD - 1;
  cs_t     : 0 .. CHIPS - 1;
  addr_t   : 0 .. MR_ADDRS - 1;
  value_t  : 0 .. MR_VALUES - 1;
  seq_t    : 0 .. EVENT_QUEUE - 1;
  code_t   : 0 .. CODES - 1;
  idle_t   : 0 .. IDLE_LIMIT;

  kind_t : enum { NONE, ACT, COL, COLAP, PREPB, PREAB, MRW };

  command_t : record
    kind  : kind_t;
    word  : word_t;
    rank  : rank_t;
    cs    : cs_t;
    addr  : addr_t;
    value : value_t;
  end;

  stage_t : record
    valid       : boolean;
    word        : word_t;
    raa         : count_t;
    hist        : count_t;
    expect_raa  : count_t;
    expect_hist : count_t;
  end;

  hold_t : record
    valid       : boolean;
    word        : word_t;
    expect_raa  : count_t;
    expect_hist : count_t;
  end;

  column_t : record
    word : word_t;
    col  : col_t;
  end;

  mr_word_t : array [cs_t] of value_t;

  mrw_t : record
    addr  : addr_t;
    mask  : array [cs_t] of boolean;
    value : mr_word_t;
    ready : boolean;
    data  : mr_word_t;
  end;

  event_t : record
    rank_level : boolean;
    word       : word_t;
    has_hist   : boolean;
    hist       : count_t;
    requested  : boolean;
    expect     : count_t;
    seq        : seq_t;
  end;

  query_state_t : enum { Q_IDLE, Q_WAIT, Q_FORWARD, Q_ANSWER };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- macros and flops
  table_raa   : array [word_t] of count_t;
  table_col   : array [word_t] of col_t;
  histogram   : array [word_t] of count_t;
  mr          : array [addr_t] of mr_word_t;
  open        : array [word_t] of boolean;
  act_last    : array [rank_t] of boolean;
  col_last    : boolean;

  -- ACT pipeline
  hold        : hold_t;
  stage4      : stage_t;
  stage5      : stage_t;
  stage6      : stage_t;

  -- column-time queue
  columns     : array [0 .. COL_QUEUE - 1] of column_t;
  column_used : 0 .. COL_QUEUE;

  -- MRW queue and last-written word
  mrws        : array [0 .. MRW_QUEUE - 1] of mrw_t;
  mrw_used    : 0 .. MRW_QUEUE;
  lww_valid   : boolean;
  lww_addr    : addr_t;
  lww_word    : mr_word_t;

  -- predictor
  events      : array [0 .. EVENT_QUEUE - 1] of event_t;
  event_used  : 0 .. EVENT_QUEUE;
  hist_return : boolean;
  hist_data   : count_t;

  -- query
  query       : query_state_t;
  query_mr    : boolean;
  query_word  : word_t;
  query_addr  : addr_t;
  query_open  : boolean;
  query_raa   : count_t;
  query_col   : col_t;
  query_mrw   : mr_word_t;

  -- ghost reference, not part of the tracker
  ref_raa     : array [word_t] of count_t;
  ref_hist    : array [word_t] of count_t;
  ref_col     : array [word_t] of col_t;
  ref_mr      : array [addr_t] of mr_word_t;
  expect_open : boolean;
  expect_raa  : count_t;
  expect_col  : col_t;
  expect_mr   : mr_word_t;
  idle        : idle_t;

-- ----------------------------------------------------------------------------
-- Commands
-- ----------------------------------------------------------------------------

function rank_of(w : word_t) : rank_t;
begin
  return w / BANKS;
end;

-- Codes: NONE, ACT per word, COL per word, COLAP per word, PREpb per word,
-- PREab per rank, MRW per chip select, address and value.
function decode(code : code_t) : command_t;
var
  c : command_t;
  n : 0 .. CODES;
begin
  undefine c;
  n := code;
  if n = 0 then
    c.kind := NONE;
    return c;
  end;
  n := n - 1;
  if n < WORDS then
    c.kind := ACT; c.word := n; c.rank := rank_of(n);
    return c;
  end;
  n := n - WORDS;
  if n < WORDS then
    c.kind := COL; c.word := n; c.rank := rank_of(n);
    return c;
  end;
  n := n - WORDS;
  if n < WORDS then
    c.kind := COLAP; c.word := n; c.rank := rank_of(n);
    return c;
  end;
  n := n - WORDS;
  if n < WORDS then
    c.kind := PREPB; c.word := n; c.rank := rank_of(n);
    return c;
  end;
  n := n - WORDS;
  if n < RANKS then
    c.kind := PREAB; c.rank := n;
    return c;
  end;
  n := n - RANKS;
  c.kind := MRW;
  c.cs := n / (MR_ADDRS * MR_VALUES);
  c.addr := (n / MR_VALUES) % MR_ADDRS;
  c.value := n % MR_VALUES;
  return c;
end;

function in_flight(w : word_t) : boolean;
begin
  return (hold.valid & hold.word = w) | (stage4.valid & stage4.word = w) |
         (stage5.valid & stage5.word = w) | (stage6.valid & stage6.word = w);
end;

function rank_in_flight(r : rank_t) : boolean;
begin
  return exists w : word_t do rank_of(w) = r & in_flight(w) end;
end;

-- The bus keeps tRRD, so ACTs to one rank are two cycles apart, and BL16, so
-- column commands are two cycles apart. ACTs may break tRC and meet an ACT to
-- their bank in flight. Column commands and precharges keep tRCD and tRAS,
-- which exceed the four stages.
function legal(c : command_t) : boolean;
begin
  switch c.kind
  case NONE:
    return true;
  case MRW:
    return MR_SIDE;
  case ACT:
    return !MR_SIDE & !act_last[c.rank];
  case COL, COLAP:
    return !MR_SIDE & open[c.word] & !col_last & !in_flight(c.word);
  case PREPB:
    return !MR_SIDE & !in_flight(c.word);
  case PREAB:
    return !MR_SIDE & !rank_in_flight(c.rank);
  end;
end;

function code_legal(code : code_t) : boolean;
begin
  return code = 0 | legal(decode(code));
end;

function pair_legal(first : command_t; second : command_t) : boolean;
begin
  if first.kind = NONE then
    return second.kind = NONE;
  end;
  if second.kind = NONE | (first.kind = MRW & second.kind = MRW) then
    return true;
  end;
  if first.kind = MRW | second.kind = MRW then
    return false;
  end;
  if first.rank = second.rank &
     (first.kind = PREAB | second.kind = PREAB |
      (first.kind = ACT & second.kind = ACT) | first.word = second.word) then
    return false;
  end;
  return !((first.kind = COL | first.kind = COLAP) &
           (second.kind = COL | second.kind = COLAP));
end;

-- ----------------------------------------------------------------------------
-- Predictor events
-- ----------------------------------------------------------------------------

-- Each event carries its place in the queue as a tag, moved down as the
-- queue moves, so the one that leaves must always carry 0.
procedure pop_event();
begin
  assert events[0].seq = 0 "event leaves out of order";
  for i : 0 .. EVENT_QUEUE - 2 do
    events[i] := events[i + 1];
    if i + 1 < event_used then
      events[i].seq := events[i].seq - 1;
    end;
  end;
  undefine events[EVENT_QUEUE - 1];
  event_used := event_used - 1;
end;

procedure push_event(rank_level : boolean; w : word_t);
var
  e : event_t;
begin
  if event_used = EVENT_QUEUE then
    pop_event();
  end;
  undefine e;
  e.rank_level := rank_level;
  e.seq := event_used;
  if rank_level then
    e.word := w;
    e.has_hist := true;
  else
    e.word := w;
    e.has_hist := false;
    e.requested := false;
    e.expect := ref_hist[w];
  end;
  events[event_used] := e;
  event_used := event_used + 1;
end;

-- An ACT that reads a bank's histogram gives it to every event of that bank
-- still waiting, because the next ACT ends the window in which the histogram
-- may be read.
procedure snoop_histogram(w : word_t; value : count_t);
begin
  for i : 0 .. EVENT_QUEUE - 1 do
    if i < event_used then
      if !events[i].rank_level & events[i].word = w & !events[i].has_hist then
        events[i].has_hist := true;
        events[i].hist := value;
        events[i].requested := false;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Command effects at C3
-- ----------------------------------------------------------------------------

procedure enqueue_column(w : word_t);
begin
  if column_used < COL_QUEUE then
    ref_col[w] := (ref_col[w] + 1) % COL_MOD;
    columns[column_used].word := w;
    columns[column_used].col := ref_col[w];
    column_used := column_used + 1;
  end;
end;

procedure enqueue_mrw(c : command_t);
var
  merged : boolean;
  m : mrw_t;
begin
  merged := false;
  for i : 0 .. MRW_QUEUE - 1 do
    if i < mrw_used then
      if mrws[i].addr = c.addr then
        mrws[i].mask[c.cs] := true;
        mrws[i].value[c.cs] := c.value;
        merged := true;
      end;
    end;
  end;
  if !merged & mrw_used < MRW_QUEUE then
    undefine m;
    m.addr := c.addr;
    for s : cs_t do m.mask[s] := false; end;
    m.mask[c.cs] := true;
    m.value[c.cs] := c.value;
    m.ready := false;
    mrws[mrw_used] := m;
    mrw_used := mrw_used + 1;
    merged := true;
  end;
  if merged then
    ref_mr[c.addr][c.cs] := c.value;
  end;
end;

procedure close_bank(w : word_t; raise_event : boolean);
begin
  if open[w] then
    open[w] := false;
    if raise_event then
      push_event(false, w);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "swept"
begin
  for w : word_t do
    table_raa[w] := 0;
    table_col[w] := 0;
    histogram[w] := 0;
    open[w] := false;
    ref_raa[w] := 0;
    ref_hist[w] := 0;
    ref_col[w] := 0;
  end;
  for a : addr_t do for s : cs_t do
    mr[a][s] := 0;
    ref_mr[a][s] := 0;
  end end;
  for r : rank_t do act_last[r] := false; end;
  col_last := false;

  undefine hold;
  hold.valid := false;
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;

  undefine columns;
  column_used := 0;
  undefine mrws;
  mrw_used := 0;
  lww_valid := false;
  undefine lww_addr;
  undefine lww_word;

  undefine events;
  event_used := 0;
  hist_return := false;
  undefine hist_data;

  query := Q_IDLE;
  undefine query_mr;
  undefine query_word;
  undefine query_addr;
  undefine query_open;
  undefine query_raa;
  undefine query_col;
  undefine query_mrw;
  undefine expect_open;
  undefine expect_raa;
  undefine expect_col;
  undefine expect_mr;

  idle := 0;
end;

-- ----------------------------------------------------------------------------
-- Engine side
-- ----------------------------------------------------------------------------

ruleset w : word_t do
  rule "bank query"
    !MR_SIDE & query = Q_IDLE
  ==>
  begin
    query := Q_WAIT;
    query_mr := false;
    query_word := w;
    idle := 0;
  end;
end;

ruleset a : addr_t do
  rule "MR query"
    MR_SIDE & query = Q_IDLE
  ==>
  begin
    query := Q_WAIT;
    query_mr := true;
    query_addr := a;
    idle := 0;
  end;
end;

rule "prediction taken"
  event_used > 0 & events[0].has_hist
==>
begin
  if !events[0].rank_level then
    assert events[0].hist = events[0].expect "prediction from a stale histogram";
  end;
  pop_event();
end;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  return !hold.valid & !stage4.valid & !stage5.valid & !stage6.valid &
         column_used = 0 & mrw_used = 0 & !hist_return &
         forall i : 0 .. EVENT_QUEUE - 1 do
           i < event_used -> events[i].has_hist
         end;
end;

-- ----------------------------------------------------------------------------
-- Core cycle
-- ----------------------------------------------------------------------------

ruleset code0 : code_t; code1 : code_t do
  rule "cycle"
    (code0 != 0 | code1 = 0) & code_legal(code0) & code_legal(code1) &
    pair_legal(decode(code0), decode(code1))
  ==>
  var
    lane         : array [0 .. 1] of command_t;
    table_reads  : 0 .. 3;
    table_writes : 0 .. 3;
    mr_accesses  : 0 .. 3;
    next4        : stage_t;
    next_hold    : hold_t;
    found        : boolean;
    merged_word  : mr_word_t;
  begin
    lane[0] := decode(code0);
    lane[1] := decode(code1);
    table_reads := 0;
    table_writes := 0;
    mr_accesses := 0;
    undefine next4;
    next4.valid := false;
    undefine next_hold;
    next_hold.valid := false;

    -- histogram read returns
    if hist_return then
      for i : 0 .. EVENT_QUEUE - 1 do
        if i < event_used then
          if !events[i].has_hist & events[i].requested then
            events[i].has_hist := true;
            events[i].hist := hist_data;
            events[i].requested := false;
          end;
        end;
      end;
      hist_return := false;
      undefine hist_data;
    end;

    -- held ACT reads first
    if hold.valid then
      table_reads := table_reads + 1;
      next4.valid := true;
      next4.word := hold.word;
      next4.raa := table_raa[hold.word];
      next4.hist := histogram[hold.word];
      next4.expect_raa := hold.expect_raa;
      next4.expect_hist := hold.expect_hist;
      snoop_histogram(hold.word, histogram[hold.word]);
    end;

    -- new ACTs read or wait in the holding register
    for l : 0 .. 1 do
      if lane[l].kind = ACT then
        if table_reads = 0 then
          table_reads := table_reads + 1;
          next4.valid := true;
          next4.word := lane[l].word;
          next4.raa := table_raa[lane[l].word];
          next4.hist := histogram[lane[l].word];
          next4.expect_raa := ref_raa[lane[l].word];
          next4.expect_hist := ref_hist[lane[l].word];
          snoop_histogram(lane[l].word, histogram[lane[l].word]);
        else
          assert !next_hold.valid "holding register taken twice";
          next_hold.valid := true;
          next_hold.word := lane[l].word;
          next_hold.expect_raa := ref_raa[lane[l].word];
          next_hold.expect_hist := ref_hist[lane[l].word];
        end;
        ref_raa[lane[l].word] := (ref_raa[lane[l].word] + 1) % COUNT_MOD;
        ref_hist[lane[l].word] := (ref_hist[lane[l].word] + 1) % COUNT_MOD;
      end;
    end;

    -- query read in a free slot
    if query = Q_WAIT & !query_mr & table_reads = 0 then
      table_reads := table_reads + 1;
      query_open := open[query_word];
      query_raa := table_raa[query_word];
      query_col := table_col[query_word];
      for i : 0 .. COL_QUEUE - 1 do
        if i < column_used then
          if columns[i].word = query_word then
            query_col := columns[i].col;
          end;
        end;
      end;
      expect_open := open[query_word];
      expect_raa := ref_raa[query_word];
      expect_col := ref_col[query_word];
      query := Q_FORWARD;
    elsif query = Q_FORWARD then
      query := Q_ANSWER;
    elsif query = Q_ANSWER then
      if stage6.valid & stage6.word = query_word then
        query_raa := stage6.raa;
      end;
      assert query_open = expect_open & query_raa = expect_raa &
             query_col = expect_col "bank query returned a state that never existed";
      query := Q_IDLE;
      undefine query_mr;
      undefine query_word;
      undefine query_open;
      undefine query_raa;
      undefine query_col;
      undefine expect_open;
      undefine expect_raa;
      undefine expect_col;
    end;

    -- histogram read for the oldest waiting event
    if table_reads = 0 & !hist_return then
      found := false;
      for i : 0 .. EVENT_QUEUE - 1 do
        if i < event_used & !found then
          if !events[i].has_hist then
            found := true;
            if !events[i].requested then
              table_reads := table_reads + 1;
              events[i].requested := true;
              hist_return := true;
              hist_data := histogram[events[i].word];
            end;
          end;
        end;
      end;
    end;

    -- queries forward from the write in C6
    if (query = Q_FORWARD | query = Q_ANSWER) & !query_mr then
      if stage6.valid & stage6.word = query_word then
        query_raa := stage6.raa;
      end;
    end;

    -- ACTs in C3 to C5 forward from the write in C6
    -- A held ACT runs one cycle late, so an ACT two cycles after the pair
    -- meets its write in C5 rather than C4.
    if stage6.valid then
      if next4.valid & next4.word = stage6.word then
        next4.raa := stage6.raa;
        next4.hist := stage6.hist;
      end;
      if stage4.valid & stage4.word = stage6.word then
        stage4.raa := stage6.raa;
        stage4.hist := stage6.hist;
      end;
      if stage5.valid & stage5.word = stage6.word then
        stage5.raa := stage6.raa;
        stage5.hist := stage6.hist;
      end;
    end;

    -- C6 write, then a column time in a free write slot
    if stage6.valid then
      table_writes := table_writes + 1;
      table_raa[stage6.word] := stage6.raa;
      histogram[stage6.word] := stage6.hist;
    elsif column_used > 0 then
      table_writes := table_writes + 1;
      table_col[columns[0].word] := columns[0].col;
      for i : 0 .. COL_QUEUE - 2 do
        columns[i] := columns[i + 1];
      end;
      undefine columns[COL_QUEUE - 1];
      column_used := column_used - 1;
    end;

    -- C5 modify into C6, C4 into C5
    if stage5.valid then
      assert stage5.raa = stage5.expect_raa & stage5.hist = stage5.expect_hist
        "ACT modified a state that never existed";
    end;
    stage6 := stage5;
    if stage6.valid then
      stage6.raa := (stage6.raa + 1) % COUNT_MOD;
      stage6.hist := (stage6.hist + 1) % COUNT_MOD;
    end;
    stage5 := stage4;
    stage4 := next4;
    hold := next_hold;

    -- MR macro: query, then MRW write, then MRW read
    if query = Q_WAIT & query_mr then
      if lww_valid & lww_addr = query_addr then
        query_mrw := lww_word;
      else
        mr_accesses := mr_accesses + 1;
        query_mrw := mr[query_addr];
      end;
      for i : 0 .. MRW_QUEUE - 1 do
        if i < mrw_used then
          if mrws[i].addr = query_addr then
            for s : cs_t do
              if mrws[i].mask[s] then
                query_mrw[s] := mrws[i].value[s];
              end;
            end;
          end;
        end;
      end;
      expect_mr := ref_mr[query_addr];
      assert query_mrw = expect_mr "MR query returned a word that never existed";
      query := Q_IDLE;
      undefine query_mr;
      undefine query_addr;
      undefine query_mrw;
      undefine expect_mr;
    end;
    if mrw_used > 0 then
      if mrws[0].ready & mr_accesses = 0 then
        mr_accesses := mr_accesses + 1;
        merged_word := mrws[0].data;
        for s : cs_t do
          if mrws[0].mask[s] then
            merged_word[s] := mrws[0].value[s];
          end;
        end;
        mr[mrws[0].addr] := merged_word;
        lww_valid := true;
        lww_addr := mrws[0].addr;
        lww_word := merged_word;
        for i : 0 .. MRW_QUEUE - 2 do
          mrws[i] := mrws[i + 1];
        end;
        undefine mrws[MRW_QUEUE - 1];
        mrw_used := mrw_used - 1;
      elsif !mrws[0].ready then
        if lww_valid & lww_addr = mrws[0].addr then
          mrws[0].ready := true;
          mrws[0].data := lww_word;
        elsif mr_accesses = 0 then
          mr_accesses := mr_accesses + 1;
          mrws[0].ready := true;
          mrws[0].data := mr[mrws[0].addr];
        end;
      end;
    end;

    -- port limits
    assert table_reads <= 1 "two reads of one two-port macro in a cycle";
    assert table_writes <= 1 "two writes of one two-port macro in a cycle";
    assert mr_accesses <= 1 "two accesses of the MR macro in a cycle";

    -- command effects in bus order
    for l : 0 .. 1 do
      switch lane[l].kind
      case NONE:
      case ACT:
        open[lane[l].word] := true;
      case COL:
        enqueue_column(lane[l].word);
      case COLAP:
        enqueue_column(lane[l].word);
        close_bank(lane[l].word, true);
      case PREPB:
        close_bank(lane[l].word, true);
      case PREAB:
        for w : word_t do
          if rank_of(w) = lane[l].rank then
            close_bank(w, false);
          end;
        end;
        push_event(true, lane[l].rank * BANKS);
      case MRW:
        enqueue_mrw(lane[l]);
      end;
    end;

    -- spacing flags
    for r : rank_t do
      act_last[r] := exists l : 0 .. 1 do
                       lane[l].kind = ACT & lane[l].rank = r end;
    end;
    col_last := exists l : 0 .. 1 do
                  lane[l].kind = COL | lane[l].kind = COLAP end;

    if lane[0].kind != NONE | query != Q_IDLE | drained() then
      idle := 0;
    elsif idle < IDLE_LIMIT then
      idle := idle + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "queues drain on an idle bus"
  idle < IDLE_LIMIT;

invariant "macros equal the sequential reference when drained"
  drained() ->
    forall w : word_t do
      table_raa[w] = ref_raa[w] & histogram[w] = ref_hist[w] &
      table_col[w] = ref_col[w]
    end &
    forall a : addr_t do mr[a] = ref_mr[a] end;

invariant "last-written word matches the MR macro"
  lww_valid -> lww_word = mr[lww_addr];
