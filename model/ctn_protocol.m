-- ============================================================================
-- ctn_protocol.m
-- Message-level model of links, sweeps and releases
-- ============================================================================

-- Tiles 0 and 1 form the west chain (tile 0 outermost), tile 2 the east chain.
-- Every group expects all three children. The parent group of group g is
-- GROUPS - 1 - g, so the release map is exercised.

const
  CHILDREN       : 3;
  GROUPS         : 2;
  INGRESS_DEPTH  : 2;
  FOLD_DEPTH     : 1;
  HEAD_DEPTH     : 1;
  CREDITS        : INGRESS_DEPTH + FOLD_DEPTH;
  TILE_DEPTH     : CREDITS + HEAD_DEPTH;
  PARENT_CREDITS : 2;
  WEST_TILES     : 2;

type
  child_t    : 0..CHILDREN - 1;
  group_t    : 0..GROUPS - 1;
  credit_t   : 0..CREDITS;
  sum_t      : 0..2 * CHILDREN;
  owed_t     : 0..2;
  phase_t    : enum { RESET, INIT, RUN };
  children_t : array [child_t] of boolean;

  entry_t : record
    group   : group_t;
    episode : boolean;
  end;

  tile_t : record
    queue    : array [0..TILE_DEPTH - 1] of entry_t;
    count    : 0..TILE_DEPTH;
    heads    : 0..HEAD_DEPTH;
    open     : array [group_t] of boolean;
  end;

  sweep_t : record
    group   : group_t;
    episode : boolean;
    west_at : 0..WEST_TILES;
    east_at : 0..1;
    mask    : children_t;
    sum     : sum_t;
  end;

var
  phase          : phase_t;
  stopped        : boolean;

  -- children and tiles
  credits        : array [child_t] of credit_t;
  tile           : array [child_t] of tile_t;

  -- top tables
  enable         : array [group_t] of boolean;
  req_mask       : array [group_t] of children_t;
  partial        : array [group_t] of boolean;
  busy           : array [group_t] of boolean;
  arrived        : array [group_t] of children_t;
  stored_sum     : array [group_t] of sum_t;
  last_issued    : group_t;
  sweeps         : array [0..GROUPS - 1] of sweep_t;
  sweep_count    : 0..GROUPS;

  -- parent
  parent_credits : 0..PARENT_CREDITS;
  parent_wire    : 0..PARENT_CREDITS;
  holding        : array [group_t] of boolean;

  -- ghost state for the checks
  episode        : array [group_t] of boolean;
  accepted       : array [group_t] of children_t;
  owed           : array [child_t] of array [group_t] of owed_t;
  early          : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function parent_of(g: group_t): group_t;
begin
  return GROUPS - 1 - g;
end;

function own_of(p: group_t): group_t;
begin
  return GROUPS - 1 - p;
end;

function is_west(k: child_t): boolean;
begin
  return k < WEST_TILES;
end;

-- the vector of sweep s has reached tile k and not yet passed it
function sweep_at(s: sweep_t; k: child_t): boolean;
begin
  if is_west(k) then
    return s.west_at = k;
  else
    return s.east_at = k - WEST_TILES;
  end;
end;

function all_children(m: children_t): boolean;
begin
  return forall k: child_t do m[k] end;
end;

function no_children(m: children_t): boolean;
begin
  return forall k: child_t do !m[k] end;
end;

function popcount(m: children_t): sum_t;
var n: sum_t;
begin
  n := 0;
  for k: child_t do
    if m[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function ready(g: group_t): boolean;
begin
  return enable[g] & !busy[g] & (all_children(req_mask[g]) | partial[g]);
end;

-- every group with all contributions has completed and every release of a
-- completed episode has reached its child
function done(): boolean;
begin
  return forall g: group_t do
           !all_children(accepted[g]) &
           forall k: child_t do
             accepted[g][k] ? owed[k][g] = 1 : owed[k][g] = 0
           end
         end;
end;

procedure pop_head(k: child_t);
begin
  alias t: tile[k] do
    for i := 0 to TILE_DEPTH - 2 do
      if i + 1 < t.count then
        t.queue[i] := t.queue[i + 1];
      end;
    end;
    undefine t.queue[t.count - 1];
    t.count := t.count - 1;
    t.heads := t.heads - 1;
  end;
end;

procedure return_credit(k: child_t);
begin
  if credits[k] = CREDITS then
    error "credit beyond the link's depth";
  end;
  credits[k] := credits[k] + 1;
end;

-- Notices and releases move outward one tile per cycle in lockstep, and a
-- notice leaves the top before the parent can see the flit, so every tile sees
-- a notice before its release. Both are delivered to every tile at once.
procedure notice(g: group_t);
begin
  for k: child_t do
    if !tile[k].open[g] then
      error "notice for a group that is not open at the tile";
    end;
    tile[k].open[g] := false;
  end;
end;

procedure release(g: group_t);
begin
  for k: child_t do
    if owed[k][g] = 0 then
      error "release that the child does not wait for";
    end;
    owed[k][g] := owed[k][g] - 1;
  end;
end;

procedure clear_all();
begin
  stopped := false;
  early := false;
  for k: child_t do
    credits[k] := 0;
    for g: group_t do
      owed[k][g] := 0;
      tile[k].open[g] := false;
    end;
    undefine tile[k].queue;
    tile[k].count := 0;
    tile[k].heads := 0;
  end;
  for g: group_t do
    enable[g] := false;
    partial[g] := false;
    busy[g] := false;
    stored_sum[g] := 0;
    holding[g] := false;
    episode[g] := false;
    for k: child_t do
      req_mask[g][k] := false;
      arrived[g][k] := false;
      accepted[g][k] := false;
    end;
  end;
  last_issued := GROUPS - 1;
  undefine sweeps;
  sweep_count := 0;
  parent_credits := 0;
  parent_wire := 0;
end;

startstate "power-up reset"
begin
  clear_all();
  phase := RESET;
end;

-- ============================================================================
-- Reset and configuration
-- ============================================================================

-- rst_net_n also resets the link logic of every neighbour, so every message
-- and credit in flight is lost with it.
rule "rst_net_n asserted"
  phase = RUN & !stopped
==>
begin
  cover "reset with a sweep in flight" sweep_count > 0;
  clear_all();
  phase := RESET;
end;

-- The parent returns its first credit no earlier than the node's counter
-- leaves reset.
rule "rst_net_n released"
  phase = RESET
==>
begin
  phase := INIT;
  parent_wire := PARENT_CREDITS;
end;

-- Group 0 is configured at once. Group 1 is configured at any later time, so
-- requests can come before its context.
rule "initialisation pass done"
  phase = INIT
==>
begin
  phase := RUN;
  enable[0] := true;
  for k: child_t do
    credits[k] := CREDITS;
  end;
end;

rule "context written"
  phase = RUN & !enable[GROUPS - 1]
==>
begin
  enable[GROUPS - 1] := true;
end;

-- Progress is judged only without an early resend, so the children stop in
-- that branch alone.
rule "children stop sending"
  phase = RUN & !stopped & !early
==>
begin
  stopped := true;
end;

-- ============================================================================
-- Child link and tile
-- ============================================================================

-- A child sends a group again only after every release it waits for. One
-- early resend per run is allowed to exercise the duplicate check, and it may
-- be dropped or taken into the next episode.
--
-- The link, the capture and the duplicate check (on the header register) are
-- one step. Ingress buffer and fold queue form one credit-covered store,
-- because a full ingress buffer passes its oldest flit on in the capture cycle
-- whenever the fold queue has room. The request reaches the top two cycles
-- after capture, before the flit can reach the converted head, so it is also
-- taken in this step.
ruleset k: child_t; g: group_t do
  rule "child sends flit"
    phase = RUN & !stopped & credits[k] > 0 & (owed[k][g] = 0 | !early)
  ==>
  begin
    credits[k] := credits[k] - 1;

    alias t: tile[k] do
      if t.open[g] then
        if owed[k][g] = 0 then
          error "flit of a released group dropped as a duplicate";
        end;
        early := true;
        return_credit(k);
        cover "early resend dropped as a duplicate" true;
      else
        if t.count - t.heads = CREDITS then
          error "flit arrives with no free ingress or fold queue entry";
        end;
        if accepted[g][k] then
          error "second contribution of a child accepted in one episode";
        end;
        if owed[k][g] > 0 then
          early := true;
          cover "early resend taken into the next episode" true;
        end;
        t.open[g] := true;
        t.queue[t.count].group := g;
        req_mask[g][k] := true;
        t.queue[t.count].episode := episode[g];
        t.count := t.count + 1;
        accepted[g][k] := true;
        owed[k][g] := owed[k][g] + 1;
      end;
    end;
  end;
end;

ruleset k: child_t do
  rule "tile converts flit"
    tile[k].heads < HEAD_DEPTH & tile[k].count > tile[k].heads
  ==>
  begin
    tile[k].heads := tile[k].heads + 1;
    return_credit(k);
  end;

  -- The 32-cycle wait is left free. Blocked needs another flit behind the
  -- oldest one.
  rule "tile reports blocked"
    tile[k].count >= 2 &
    !busy[tile[k].queue[0].group] & !partial[tile[k].queue[0].group]
  ==>
  begin
    partial[tile[k].queue[0].group] := true;
  end;
end;

-- ============================================================================
-- Sweep issue, fold and write-back
-- ============================================================================

rule "top issues sweep"
  phase = RUN & parent_credits > 0 & exists g: group_t do ready(g) end
==>
var g: group_t;
begin
  g := (last_issued + 1) % GROUPS;
  while !ready(g) do
    g := (g + 1) % GROUPS;
  end;
  busy[g] := true;
  partial[g] := false;
  parent_credits := parent_credits - 1;
  last_issued := g;
  alias s: sweeps[sweep_count] do
    s.group := g;
    s.episode := episode[g];
    s.west_at := 0;
    s.east_at := 0;
    s.sum := 0;
    for k: child_t do
      s.mask[k] := false;
    end;
  end;
  sweep_count := sweep_count + 1;
end;

-- A tile serves the oldest vector waiting at it, so vectors never overtake.
ruleset k: child_t do
  rule "tile folds or passes vector"
    exists j: 0..GROUPS - 1 do j < sweep_count & sweep_at(sweeps[j], k) end
  ==>
  var j: 0..GROUPS;
  begin
    j := 0;
    while !sweep_at(sweeps[j], k) do
      j := j + 1;
    end;
    alias s: sweeps[j]; t: tile[k] do
      if t.heads > 0 & t.queue[0].group = s.group then
        if t.queue[0].episode != s.episode then
          error "flit of another episode folded";
        end;
        s.mask[k] := true;
        s.sum := s.sum + 1;
        pop_head(k);
      end;
      if is_west(k) then
        s.west_at := s.west_at + 1;
      else
        s.east_at := s.east_at + 1;
      end;
    end;
  end;
end;

rule "top combines and writes back"
  sweep_count > 0 & sweeps[0].west_at = WEST_TILES & sweeps[0].east_at = 1
==>
var g: group_t; mask: children_t; sum: sum_t;
begin
  g := sweeps[0].group;
  if !busy[g] then
    error "vector of a group that is not busy";
  end;

  -- stage B: stored partial only when its arrived mask is not empty
  mask := sweeps[0].mask;
  sum := sweeps[0].sum;
  if !no_children(arrived[g]) then
    for k: child_t do
      if mask[k] & arrived[g][k] then
        error "child folded twice in one episode";
      end;
      mask[k] := mask[k] | arrived[g][k];
    end;
    sum := sum + stored_sum[g];
  end;

  -- stage C: completion, notice and parent flit
  if all_children(mask) then
    cover "completion on a stored partial" !no_children(arrived[g]);
    if mask != accepted[g] | sum != popcount(accepted[g]) then
      error "result differs from the episode's contributions";
    end;

    -- Only an early resend can complete a group twice before its release.
    -- The parent drops the second flit as a duplicate.
    if holding[parent_of(g)] & !early then
      error "second parent flit of a group before its release";
    end;
    holding[parent_of(g)] := true;
    parent_wire := parent_wire + 1;

    notice(g);
    for k: child_t do
      arrived[g][k] := false;
      if mask[k] then
        req_mask[g][k] := false;
      end;
      accepted[g][k] := false;
    end;
    episode[g] := !episode[g];
  else
    arrived[g] := mask;
    parent_credits := parent_credits + 1;
  end;
  stored_sum[g] := sum;
  busy[g] := false;

  for j := 0 to GROUPS - 2 do
    if j + 1 < sweep_count then
      sweeps[j] := sweeps[j + 1];
    end;
  end;
  undefine sweeps[sweep_count - 1];
  sweep_count := sweep_count - 1;
end;

-- ============================================================================
-- Parent and releases
-- ============================================================================

rule "node takes parent credit"
  parent_wire > 0
==>
begin
  if parent_credits = PARENT_CREDITS then
    error "parent credit beyond the granted count";
  end;
  parent_wire := parent_wire - 1;
  parent_credits := parent_credits + 1;
end;

ruleset p: group_t do
  rule "parent sends release"
    holding[p]
  ==>
  begin
    holding[p] := false;
    if !enable[own_of(p)] then
      error "release of a group that is not mapped";
    end;
    release(own_of(p));
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "child credits cover ingress and fold queue"
  forall k: child_t do
    phase = RUN -> credits[k] + tile[k].count - tile[k].heads = CREDITS
  end;

invariant "no child credit outside run"
  forall k: child_t do
    phase != RUN -> credits[k] + tile[k].count = 0
  end;

invariant "parent credits conserved"
  phase != RESET -> parent_credits + sweep_count + parent_wire = PARENT_CREDITS;

invariant "busy exactly while a sweep is in flight"
  forall g: group_t do
    busy[g] = exists j: 0..GROUPS - 1 do j < sweep_count & sweeps[j].group = g end
  end;

invariant "open bit only while the contribution is owed"
  forall k: child_t do forall g: group_t do
    tile[k].open[g] -> owed[k][g] > 0
  end end;

liveness "every fully sent group completes and is released"
  !stopped | early | done();

cover "two sweeps in flight"
  sweep_count = GROUPS;

cover "partial flag set on a group still missing a request"
  exists g: group_t do partial[g] & !all_children(req_mask[g]) end;

cover "ready group waits for a parent credit"
  parent_credits = 0 & exists g: group_t do ready(g) end;

cover "release sent after the children stopped"
  stopped & exists p: group_t do holding[p] end;
