-- ============================================================================
-- ddr5_commands.m
-- DDR5 bank commands against the tracker's view
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The epoch is scaled from 6 bits with an age step of 16 to 2 bits with an
-- age step of 1. The lazy RAA correction is exact when
-- (2 * EPOCH_STEP + 1) * RAA_DEC >= RAA_TOP, which holds here with equality,
-- as it holds for 33 * 8 >= 255 at full size.
const
  RANKS      : 1;
  BGS        : 2;
  BAS        : 2;
  ROWS       : 2;
  CHIPS      : 1;
  MR_VALUES  : 2;
  EPOCH_SIZE : 4;
  EPOCH_STEP : 1;
  AGE_TOP    : 3;
  RAA_TOP    : 3;
  RAA_DEC    : 1;

type
  rank_t  : 0 .. RANKS - 1;
  bg_t    : 0 .. BGS - 1;
  ba_t    : 0 .. BAS - 1;
  row_t   : 0 .. ROWS - 1;
  cs_t    : 0 .. CHIPS - 1;
  value_t : 0 .. MR_VALUES - 1;
  epoch_t : 0 .. EPOCH_SIZE - 1;
  age_t   : 0 .. AGE_TOP;
  raa_t   : 0 .. RAA_TOP;

  kind_t : enum { ACT, RD, RDA, WR, WRA, PREPB, PRESB, PREAB,
                  REFAB, REFSB, RFMAB, RFMSB, MRW };

  command_t : record
    kind  : kind_t;
    rank  : rank_t;
    bg    : bg_t;
    ba    : ba_t;
    row   : row_t;
    cs    : cs_t;
    value : value_t;
  end;

  bank_t : record
    open : boolean;
    row  : row_t;
  end;

  count_t : record
    raa  : raa_t;
    snap : epoch_t;
    age  : age_t;
  end;

  track_rank_t : record
    known : boolean;
    epoch : epoch_t;
  end;

  core_t : enum { CORE_SWEEP, CORE_RUN };
  link_t : enum { LINK_RESET, LINK_SYNC, LINK_LOST };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- The RAA count is followed for one bank (BG 0, BA 0) of each rank. Every
-- command treats bank groups and BAs alike, so further counts add states and
-- no behaviour. Commands to the other bank group and BA must leave the count
-- alone, which the checks see.

var
  dram      : array [rank_t] of array [bg_t] of array [ba_t] of bank_t;
  dram_raa  : array [rank_t] of raa_t;
  dram_mr   : array [cs_t] of value_t;

  track     : array [rank_t] of array [bg_t] of array [ba_t] of bank_t;
  count     : array [rank_t] of count_t;
  rank      : array [rank_t] of track_rank_t;
  image     : array [cs_t] of value_t;
  core      : core_t;
  link      : link_t;

  -- ghost flags, not part of the tracker
  raa_exact : array [rank_t] of boolean;
  raa_bound : array [rank_t] of boolean;
  mr_exact  : array [cs_t] of boolean;

-- ----------------------------------------------------------------------------
-- DRAM protocol
-- ----------------------------------------------------------------------------

function touches_ba(c : command_t; a : ba_t) : boolean;
begin
  switch c.kind
  case REFAB, RFMAB:
    return true;
  case REFSB, RFMSB:
    return c.ba = a;
  else
    return false;
  end;
end;

function legal(c : command_t) : boolean;
begin
  switch c.kind
  case ACT:
    return !dram[c.rank][c.bg][c.ba].open;
  case RD, RDA, WR, WRA:
    return dram[c.rank][c.bg][c.ba].open;
  case REFAB, RFMAB:
    return forall g : bg_t do forall a : ba_t do
             !dram[c.rank][g][a].open end end;
  case REFSB, RFMSB:
    return forall g : bg_t do !dram[c.rank][g][c.ba].open end;
  else
    return true;
  end;
end;

-- A command that the bank state does not expect never reaches here, because
-- every rule that calls this is guarded by legal().
procedure dram_apply(c : command_t);
begin
  switch c.kind
  case ACT:
    assert !dram[c.rank][c.bg][c.ba].open "ACT to an open bank";
    dram[c.rank][c.bg][c.ba].open := true;
    dram[c.rank][c.bg][c.ba].row := c.row;
    if c.bg = 0 & c.ba = 0 & dram_raa[c.rank] < RAA_TOP then
      dram_raa[c.rank] := dram_raa[c.rank] + 1;
    end;

  case RD, WR:
    assert dram[c.rank][c.bg][c.ba].open "column command to a closed bank";

  case RDA, WRA:
    assert dram[c.rank][c.bg][c.ba].open "column command to a closed bank";
    dram[c.rank][c.bg][c.ba].open := false;
    undefine dram[c.rank][c.bg][c.ba].row;

  case PREPB:
    dram[c.rank][c.bg][c.ba].open := false;
    undefine dram[c.rank][c.bg][c.ba].row;

  case PRESB:
    for g : bg_t do
      dram[c.rank][g][c.ba].open := false;
      undefine dram[c.rank][g][c.ba].row;
    end;

  case PREAB:
    for g : bg_t do for a : ba_t do
      dram[c.rank][g][a].open := false;
      undefine dram[c.rank][g][a].row;
    end end;

  case REFAB, REFSB, RFMAB, RFMSB:
    for g : bg_t do for a : ba_t do
      if touches_ba(c, a) then
        assert !dram[c.rank][g][a].open "refresh with an open bank";
      end;
    end end;
    if touches_ba(c, 0) then
      if dram_raa[c.rank] > RAA_DEC then
        dram_raa[c.rank] := dram_raa[c.rank] - RAA_DEC;
      else
        dram_raa[c.rank] := 0;
      end;
    end;

  case MRW:
    dram_mr[c.cs] := c.value;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------------

function corrected(r : rank_t) : raa_t;
var
  passed : 0 .. EPOCH_SIZE - 1;
  lowered : 0 .. (EPOCH_SIZE - 1) * RAA_DEC;
begin
  if count[r].age = AGE_TOP then
    return 0;
  end;
  passed := (rank[r].epoch + EPOCH_SIZE - count[r].snap) % EPOCH_SIZE;
  lowered := passed * RAA_DEC;
  if lowered >= count[r].raa then
    return 0;
  end;
  return count[r].raa - lowered;
end;

function counts_error(c : command_t) : boolean;
begin
  switch c.kind
  case ACT:
    return track[c.rank][c.bg][c.ba].open;
  case RD, RDA, WR, WRA:
    return !track[c.rank][c.bg][c.ba].open;
  case REFAB, RFMAB:
    return exists g : bg_t do exists a : ba_t do
             track[c.rank][g][a].open end end;
  case REFSB, RFMSB:
    return exists g : bg_t do track[c.rank][g][c.ba].open end;
  else
    return false;
  end;
end;

procedure close_bank(r : rank_t; g : bg_t; a : ba_t);
begin
  track[r][g][a].open := false;
  undefine track[r][g][a].row;
end;

-- A bank whose age is at the top reads as zero, so its count and snapshot
-- are undefined to keep the state space small.
procedure advance_epoch(r : rank_t; a : ba_t);
begin
  if a != 0 then
    return;
  end;
  rank[r].epoch := (rank[r].epoch + 1) % EPOCH_SIZE;
  if rank[r].epoch % EPOCH_STEP = 0 then
    if count[r].age < AGE_TOP then
      count[r].age := count[r].age + 1;
    end;
    if count[r].age = AGE_TOP then
      undefine count[r].raa;
      undefine count[r].snap;
    end;
  end;
end;

procedure track_apply(c : command_t);
var
  raa : raa_t;
begin
  switch c.kind
  case ACT:
    track[c.rank][c.bg][c.ba].open := true;
    track[c.rank][c.bg][c.ba].row := c.row;
    if c.bg = 0 & c.ba = 0 then
      raa := corrected(c.rank);
      if raa < RAA_TOP then
        raa := raa + 1;
      end;
      count[c.rank].raa := raa;
      count[c.rank].snap := rank[c.rank].epoch;
      count[c.rank].age := 0;
    end;

  case RDA, WRA:
    close_bank(c.rank, c.bg, c.ba);

  case PREPB:
    close_bank(c.rank, c.bg, c.ba);

  case PRESB:
    for g : bg_t do close_bank(c.rank, g, c.ba); end;

  case PREAB:
    for g : bg_t do for a : ba_t do close_bank(c.rank, g, a); end end;
    rank[c.rank].known := true;

  -- A REFab is only legal with every bank of the rank closed, so it closes
  -- the tracker's banks too. Without this a rank made known by REFab keeps
  -- open bits that a lost PRE left behind.
  case REFAB:
    for g : bg_t do for a : ba_t do close_bank(c.rank, g, a); end end;
    for a : ba_t do advance_epoch(c.rank, a); end;
    rank[c.rank].known := true;

  case RFMAB:
    for a : ba_t do advance_epoch(c.rank, a); end;

  case REFSB, RFMSB:
    advance_epoch(c.rank, c.ba);

  case MRW:
    image[c.cs] := c.value;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ghost bookkeeping
-- ----------------------------------------------------------------------------

function tracking() : boolean;
begin
  return core = CORE_RUN & link = LINK_SYNC;
end;

procedure resync_ghosts();
begin
  for r : rank_t do
    if dram_raa[r] = 0 & corrected(r) = 0 then
      raa_exact[r] := true;
      raa_bound[r] := true;
    end;
  end;
end;

procedure lose_command(c : command_t);
begin
  if c.kind = ACT & c.bg = 0 & c.ba = 0 then
    raa_exact[c.rank] := false;
  end;
  if touches_ba(c, 0) then
    raa_exact[c.rank] := false;
    if core = CORE_RUN then
      raa_bound[c.rank] := false;
    end;
  end;
  if c.kind = MRW then
    mr_exact[c.cs] := false;
  end;
end;

-- Open bits and rows of an unknown rank are never checked, and every way to
-- become known closes all banks, so they are undefined.
procedure forget_unknown();
begin
  for r : rank_t do
    if !rank[r].known then
      for g : bg_t do for a : ba_t do
        undefine track[r][g][a].open;
        undefine track[r][g][a].row;
        undefine dram[r][g][a].row;
      end end;
    end;
  end;
end;

procedure clear_known();
begin
  for r : rank_t do rank[r].known := false; end;
  forget_unknown();
end;

procedure issue(c : command_t);
begin
  if tracking() then
    if c.kind != MRW then
      if rank[c.rank].known then
        assert !counts_error(c) "legal command counted as a protocol error";
      end;
    end;
    track_apply(c);
    if c.kind = MRW then
      mr_exact[c.cs] := true;
    end;
  else
    lose_command(c);
  end;
  dram_apply(c);
  resync_ghosts();
  forget_unknown();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power_up"
begin
  for r : rank_t do
    for g : bg_t do for a : ba_t do
      dram[r][g][a].open := false;
      undefine dram[r][g][a].row;
      track[r][g][a].open := false;
      undefine track[r][g][a].row;
    end end;
    dram_raa[r] := 0;
    count[r].raa := 0;
    count[r].snap := 0;
    count[r].age := 0;
    raa_exact[r] := true;
    raa_bound[r] := true;
    rank[r].known := false;
    rank[r].epoch := 0;
  end;
  for s : cs_t do
    dram_mr[s] := 0;
    image[s] := 0;
    mr_exact[s] := true;
  end;
  core := CORE_SWEEP;
  link := LINK_RESET;
  forget_unknown();
end;

-- ----------------------------------------------------------------------------
-- Commands
-- ----------------------------------------------------------------------------

ruleset r : rank_t; g : bg_t; a : ba_t; w : row_t do
  rule "ACT"
    !dram[r][g][a].open
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := ACT; c.rank := r; c.bg := g; c.ba := a; c.row := w;
    issue(c);
  end;
end;

ruleset k : kind_t; r : rank_t; g : bg_t; a : ba_t do
  rule "bank command"
    (k = RD | k = RDA | k = WR | k = WRA | k = PREPB)
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := k; c.rank := r; c.bg := g; c.ba := a;
    if legal(c) then
      issue(c);
    end;
  end;
end;

ruleset k : kind_t; r : rank_t; a : ba_t do
  rule "same-bank command"
    (k = PRESB | k = REFSB | k = RFMSB)
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := k; c.rank := r; c.ba := a;
    if legal(c) then
      issue(c);
    end;
  end;
end;

ruleset k : kind_t; r : rank_t do
  rule "all-bank command"
    (k = PREAB | k = REFAB | k = RFMAB)
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := k; c.rank := r;
    if legal(c) then
      issue(c);
    end;
  end;
end;

ruleset s : cs_t; v : value_t do
  rule "MRW"
  var c : command_t;
  begin
    undefine c;
    c.kind := MRW; c.cs := s; c.value := v;
    issue(c);
  end;
end;

-- ----------------------------------------------------------------------------
-- Unexpected commands
-- ----------------------------------------------------------------------------

-- Each command that the bank state does not expect is offered to the tracker
-- without being applied. A known rank must count it.
ruleset k : kind_t; r : rank_t; g : bg_t; a : ba_t do
  rule "unexpected command"
    tracking() & rank[r].known
  ==>
  var c : command_t;
  begin
    undefine c;
    c.kind := k; c.rank := r; c.bg := g; c.ba := a;
    if k = ACT then
      c.row := 0;
    end;
    if k = MRW then
      c.cs := 0; c.value := 0;
    end;
    if !legal(c) then
      assert counts_error(c) "unexpected command not counted";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets and synchronization
-- ----------------------------------------------------------------------------

rule "core reset"
begin
  for r : rank_t do
    for g : bg_t do for a : ba_t do
      close_bank(r, g, a);
    end end;
    count[r].raa := 0;
    count[r].snap := 0;
    count[r].age := 0;
    raa_exact[r] := dram_raa[r] = 0;
    raa_bound[r] := true;
    rank[r].epoch := 0;
  end;
  for s : cs_t do
    image[s] := 0;
    mr_exact[s] := dram_mr[s] = 0;
  end;
  clear_known();
  core := CORE_SWEEP;
  link := LINK_RESET;
end;

rule "sweep done"
  core = CORE_SWEEP
==>
begin
  core := CORE_RUN;
end;

rule "subchannel reset"
begin
  clear_known();
  link := LINK_RESET;
end;

rule "subchannel release"
  link = LINK_RESET
==>
begin
  link := LINK_SYNC;
end;

rule "FIFO error"
  link = LINK_SYNC
==>
begin
  clear_known();
  link := LINK_LOST;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "known rank matches the DRAM"
  forall r : rank_t do
    rank[r].known ->
      forall g : bg_t do forall a : ba_t do
        track[r][g][a].open = dram[r][g][a].open &
        (dram[r][g][a].open -> track[r][g][a].row = dram[r][g][a].row)
      end end
  end;

invariant "known only while tracking"
  forall r : rank_t do rank[r].known -> tracking() end;

invariant "RAA exact"
  forall r : rank_t do raa_exact[r] -> corrected(r) = dram_raa[r] end;

invariant "RAA lower bound after core reset"
  forall r : rank_t do raa_bound[r] -> corrected(r) <= dram_raa[r] end;

invariant "MR image exact"
  forall s : cs_t do mr_exact[s] -> image[s] = dram_mr[s] end;
