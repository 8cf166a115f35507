-- lane memory protocol at message level

const
  LANES: 2;
  ROWS: 4;
  BEATS: 2;
  VOXELS: 2;
  FIFO_DEPTH: 2;
  MAX_PLANES: 3;

  -- pix_close in a lane without a beat of the closed plane
  CLOSE_IGNORED: 0;
  CLOSE_BEGINS_NEXT: 1;
  CLOSE_WITH_FIRST: 2;
  CLOSE_RULE: CLOSE_WITH_FIRST;

  CLOSE_DROPS_CREDIT: true;
  CLOSE_AFTER_DRAIN: true;
  EMPTY_PLANE_AFTER_DRAIN: true;
  CLOSE_WAITS_ALL_LANES: true;
  EMPTY_SLABS: true;

type
  lane_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  tag_t: 0..3;
  beat_t: 0..BEATS;
  voxel_t: 0..VOXELS;
  fifo_t: 0..FIFO_DEPTH;
  planes_t: 1..MAX_PLANES;
  left_t: 0..MAX_PLANES-1;

  lane_state: record
    plane: tag_t;
    written: rows_t;
    credit: boolean;
    beats: beat_t;
    row: row_t;
    close_pending: boolean;
    close_first: boolean;

    slab: tag_t;
    slab_done: boolean;
    consumed: row_t;
    next_voxel: voxel_t;
    fifo: fifo_t;

    claimed: rows_t;
  end;

var
  lane: array [lane_t] of lane_state;

  start_pending: boolean;
  stack_active: boolean;
  planes_left: left_t;

  top_plane: tag_t;
  in_plane: boolean;
  at_row: row_t;
  at_lane: lane_t;
  at_beat: 0..BEATS-1;
  held: boolean;
  held_new_stack: boolean;
  after_close: boolean;
  camera_stopped: boolean;

  slab_request: boolean;
  request_empty: boolean;
  slab: tag_t;
  slab_running: boolean;
  walk: array [0..VOXELS-1] of row_t;
  word: 0..VOXELS-1;

-- plane and slab numbers modulo 4, as the tags

function ahead(a: tag_t; b: tag_t): tag_t;
begin
  return (a + 4 - b) % 4;
end;

function next_tag(a: tag_t): tag_t;
begin
  return (a + 1) % 4;
end;

function last_tag(a: tag_t): tag_t;
begin
  return (a + 3) % 4;
end;

-- rule 2 for row r of plane p
function row_allowed(l: lane_t; p: tag_t; r: row_t): boolean;
var d: tag_t;
begin
  d := ahead(lane[l].slab, last_tag(p));
  assert d != 2 "consumed-row tag outside its window";
  if d = 0 then
    return lane[l].slab_done | lane[l].consumed > r;
  end;
  return d = 1;
end;

-- rule 1 for a gather of slab s at row v
function rows_ready(l: lane_t; s: tag_t; v: row_t): boolean;
var d: tag_t;
begin
  d := ahead(lane[l].plane, s);
  assert d != 2 "written-row tag outside its window";
  if d = 0 then
    return lane[l].written >= v + 2;
  end;
  return d = 1;
end;

function next_row_allowed(l: lane_t): boolean;
begin
  if lane[l].written < ROWS then
    return row_allowed(l, lane[l].plane, lane[l].written);
  end;
  return row_allowed(l, next_tag(lane[l].plane), 0);
end;

-- checks on the banks

procedure begin_lane_plane(l: lane_t);
begin
  assert lane[l].beats = 0 "lane begins a plane while a segment is open";
  lane[l].plane := next_tag(lane[l].plane);
  lane[l].claimed := 0;
end;

-- claimed counts the rows that the writer's latest plane has taken
procedure check_read(l: lane_t; q: tag_t; x: row_t);
var d: tag_t;
begin
  d := ahead(lane[l].plane, q);
  assert d != 3 "gather reads a plane that has not begun";
  if d = 0 then
    assert lane[l].beats = 0 | lane[l].row != x "gather reads a row under write";
    assert x < lane[l].written "gather reads a row that is not yet written";
    cover "gather reads a row that a closed plane never received"
      lane[l].written = ROWS & x >= lane[l].claimed;
  elsif d = 2 then
    assert x >= lane[l].claimed "gather reads a row that a later plane has overwritten";
  end;
end;

-- no later gather of slab p-1 may need row r of plane p-2
procedure check_overwrite(l: lane_t; p: tag_t; r: row_t);
var s: tag_t;
begin
  s := last_tag(p);
  if lane[l].slab = s then
    assert lane[l].slab_done | lane[l].consumed > r
      "writer overwrites a row that the running slab still needs";
  elsif ahead(lane[l].slab, s) = 3 then
    assert slab_request & request_empty & top_plane = s
      "writer overwrites a row before the slab that reads it has started";
  end;
end;

-- lane messages from the top

procedure apply_close(l: lane_t; first: boolean; p: tag_t);
begin
  if first then
    assert lane[l].written = ROWS "pix_first with pix_close inside a plane";
    cover "pix_first with pix_close" true;
    begin_lane_plane(l);
    assert lane[l].plane = p "lane and top number the plane differently";
  elsif lane[l].written = ROWS & CLOSE_RULE = CLOSE_BEGINS_NEXT then
    begin_lane_plane(l);
  end;
  lane[l].written := ROWS;
  lane[l].close_pending := false;
  undefine lane[l].close_first;
end;

procedure end_segment(l: lane_t);
begin
  lane[l].beats := 0;
  undefine lane[l].row;
end;

procedure receive_close(l: lane_t; first: boolean; p: tag_t);
begin
  assert !lane[l].close_pending "pix_close while a close is pending";
  if CLOSE_DROPS_CREDIT then
    lane[l].credit := false;
  end;

  -- drop a partly received segment
  if lane[l].beats > 0 & lane[l].beats < BEATS then
    cover "pix_close drops a partial segment" true;
    end_segment(l);
  end;

  if lane[l].beats = BEATS
     & ((first & EMPTY_PLANE_AFTER_DRAIN) | (!first & CLOSE_AFTER_DRAIN)) then
    cover "pix_close waits for a full segment to drain" !first;
    cover "pix_first with pix_close waits for the last row to drain" first;
    lane[l].close_pending := true;
    lane[l].close_first := first;
  else
    apply_close(l, first, p);
  end;
end;

procedure receive_segment(l: lane_t; p: tag_t; r: row_t; first: boolean);
begin
  assert lane[l].credit "segment without row credit";
  assert lane[l].beats = 0 "segment overlaps the previous one";
  assert !lane[l].close_pending "segment while a close is pending";
  if first then
    assert lane[l].written = ROWS "pix_first inside a plane";
    begin_lane_plane(l);
    lane[l].written := 0;
    assert lane[l].plane = p "lane and top number the plane differently";
  else
    assert lane[l].written < ROWS "segment after the plane has ended";
    assert lane[l].plane = p & lane[l].written = r "segment of an unexpected row";
  end;

  check_overwrite(l, lane[l].plane, lane[l].written);
  lane[l].credit := false;
  lane[l].row := lane[l].written;
  lane[l].beats := 1;
  lane[l].claimed := lane[l].written + 1;
end;

procedure receive_beat(l: lane_t);
begin
  assert lane[l].beats > 0 & lane[l].beats < BEATS "beat outside a segment";
  lane[l].beats := lane[l].beats + 1;
end;

procedure receive_start(l: lane_t; s: tag_t; empty: boolean);
begin
  assert lane[l].slab_done "slab start while a slab runs";
  assert s = next_tag(lane[l].slab) "slab start out of order";
  lane[l].slab := s;
  lane[l].slab_done := empty;
  if !empty then
    lane[l].consumed := 0;
    lane[l].next_voxel := 0;
  end;
end;

-- top pixel distribution

procedure advance_beat();
begin
  if at_beat < BEATS - 1 then
    at_beat := at_beat + 1;
  else
    at_beat := 0;
    if at_lane < LANES - 1 then
      at_lane := at_lane + 1;
    elsif at_row < ROWS - 1 then
      at_lane := 0;
      at_row := at_row + 1;
    else
      in_plane := false;
      undefine at_row;
      undefine at_lane;
      undefine at_beat;
      if planes_left = 0 then
        stack_active := false;
      end;
    end;
  end;
end;

procedure begin_plane(new_stack: boolean; n: planes_t);
begin
  assert !slab_request "plane begins before the last plane's slab has started";
  cover "next stack begins while the last slab runs" new_stack & slab_running;
  top_plane := next_tag(top_plane);
  if new_stack then
    stack_active := true;
    start_pending := false;
    planes_left := n - 1;
  else
    planes_left := planes_left - 1;
  end;
  if EMPTY_SLABS | !new_stack then
    slab_request := true;
    request_empty := new_stack;
  end;
  held := false;
  held_new_stack := false;
  after_close := false;

  in_plane := true;
  at_row := 0;
  at_lane := 0;
  at_beat := 0;
  receive_segment(0, top_plane, 0, true);
  advance_beat();
end;

-- pix_first goes with pix_close to a lane that has had no beat of the plane
procedure close_plane();
var first: boolean;
begin
  for l: lane_t do
    first := CLOSE_RULE = CLOSE_WITH_FIRST & at_row = 0
             & (at_lane < l | (at_lane = l & at_beat = 0));
    receive_close(l, first, top_plane);
  end;
  in_plane := false;
  after_close := true;
  undefine at_row;
  undefine at_lane;
  undefine at_beat;
end;

function first_beat_credit(): boolean;
begin
  if CLOSE_WAITS_ALL_LANES & after_close then
    return forall l: lane_t do lane[l].credit end;
  end;
  return lane[0].credit;
end;

-- start state

startstate
begin
  for l: lane_t do
    lane[l].plane := 3;
    lane[l].written := ROWS;
    lane[l].credit := false;
    lane[l].beats := 0;
    undefine lane[l].row;
    lane[l].close_pending := false;
    undefine lane[l].close_first;
    lane[l].slab := 3;
    lane[l].slab_done := true;
    undefine lane[l].consumed;
    undefine lane[l].next_voxel;
    lane[l].fifo := 0;
    lane[l].claimed := ROWS;
  end;

  start_pending := false;
  stack_active := false;
  planes_left := 0;
  top_plane := 3;
  in_plane := false;
  undefine at_row;
  undefine at_lane;
  undefine at_beat;
  held := false;
  held_new_stack := false;
  after_close := false;
  camera_stopped := false;
  slab_request := false;
  request_empty := false;
  slab := 3;
  slab_running := false;
  undefine walk;
  word := 0;
end;

-- camera and register port

rule "start command"
  !start_pending
==>
begin
  start_pending := true;
end;

rule "camera beat"
  !camera_stopped & in_plane & (at_beat > 0 | lane[at_lane].credit)
==>
begin
  if at_beat = 0 then
    receive_segment(at_lane, top_plane, at_row, at_row = 0);
  else
    receive_beat(at_lane);
  end;
  advance_beat();
end;

-- beats after the last row are dropped in the top and reach no lane
rule "beat after the last row"
  !camera_stopped & !in_plane & !held & stack_active
==>
begin
  cover "beat after the last row of a plane" true;
end;

rule "cam_first inside a plane"
  !camera_stopped & in_plane
==>
begin
  close_plane();
  if stack_active & planes_left > 0 then
    held := true;
  elsif start_pending then
    stack_active := false;
    held := true;
    held_new_stack := true;
  else
    stack_active := false;
  end;
end;

rule "cam_first continues the stack"
  !camera_stopped & !in_plane & !held & stack_active & planes_left > 0
  & first_beat_credit()
==>
begin
  begin_plane(false, 1);
end;

ruleset n: planes_t do
  rule "cam_first begins a stack"
    !camera_stopped & !in_plane & !held & !stack_active & start_pending
    & first_beat_credit()
  ==>
  begin
    begin_plane(true, n);
  end;

  rule "held beat begins a stack"
    held & held_new_stack & first_beat_credit()
  ==>
  begin
    begin_plane(true, n);
  end;
end;

rule "held beat continues the stack"
  held & !held_new_stack & first_beat_credit()
==>
begin
  begin_plane(false, 1);
end;

rule "camera stops"
  !camera_stopped & !stack_active & !in_plane & !held
==>
begin
  camera_stopped := true;
end;

-- slab sequencer

rule "start slab"
  slab_request & !slab_running & forall l: lane_t do lane[l].slab_done end
==>
begin
  assert top_plane = next_tag(slab) "slab start out of plane order";
  slab := top_plane;
  for l: lane_t do
    receive_start(l, slab, request_empty);
  end;
  slab_running := !request_empty;
  word := 0;
  slab_request := false;
  request_empty := false;
end;

-- lanes

ruleset l: lane_t do
  rule "raise credit"
    !lane[l].credit & lane[l].beats = 0 & !lane[l].close_pending
    & next_row_allowed(l)
  ==>
  begin
    lane[l].credit := true;
  end;

  rule "write segment"
    lane[l].beats = BEATS
  ==>
  begin
    if lane[l].written < ROWS then
      lane[l].written := lane[l].row + 1;
    end;
    end_segment(l);
    if lane[l].close_pending then
      apply_close(l, lane[l].close_first, top_plane);
    end;
  end;

  ruleset v: row_t do
    rule "issue voxel"
      !lane[l].slab_done & lane[l].fifo < FIFO_DEPTH
      & (isundefined(walk[lane[l].next_voxel]) | walk[lane[l].next_voxel] = v)
      & (v = ROWS - 1 | v < lane[l].consumed | rows_ready(l, lane[l].slab, v))
    ==>
    var s: tag_t;
    begin
      assert slab_running & lane[l].slab = slab "voxel of a slab that is not running";
      s := lane[l].slab;
      walk[lane[l].next_voxel] := v;
      cover "zero voxel below the consumed row" v < lane[l].consumed;
      cover "gather while the lane writes the slab's second plane"
        v < ROWS - 1 & v >= lane[l].consumed & lane[l].plane = s
        & lane[l].written < ROWS;
      cover "gather while the lane writes the next plane"
        v < ROWS - 1 & v >= lane[l].consumed & ahead(lane[l].plane, s) = 1
        & lane[l].written < ROWS;

      -- zero voxels for rows out of range or below C
      if v < ROWS - 1 & v >= lane[l].consumed then
        check_read(l, last_tag(s), v);
        check_read(l, last_tag(s), v + 1);
        check_read(l, s, v);
        check_read(l, s, v + 1);
        lane[l].consumed := v;
      end;

      lane[l].fifo := lane[l].fifo + 1;
      lane[l].next_voxel := lane[l].next_voxel + 1;
      if lane[l].next_voxel = VOXELS then
        lane[l].slab_done := true;
        undefine lane[l].consumed;
        undefine lane[l].next_voxel;
      end;
    end;
  end;
end;

-- voxel alignment and frame writer

rule "pop word"
  forall l: lane_t do lane[l].fifo > 0 end
==>
var sent: voxel_t;
var last: boolean;
begin
  last := true;
  for l: lane_t do
    if lane[l].slab_done then
      sent := VOXELS;
    else
      sent := lane[l].next_voxel;
    end;
    assert sent - lane[l].fifo = word "lanes' words out of order";
    last := last & lane[l].fifo = 1 & lane[l].slab_done;
    lane[l].fifo := lane[l].fifo - 1;
  end;
  assert last = (word = VOXELS - 1) "vox_last on the wrong word";

  if last then
    slab_running := false;
    undefine walk;
    word := 0;
  else
    word := word + 1;
  end;
end;

-- properties

liveness "block drains once the camera stops"
  camera_stopped & !slab_request & !slab_running
  & forall l: lane_t do
      lane[l].beats = 0 & !lane[l].close_pending & lane[l].slab_done
      & lane[l].fifo = 0
    end;
