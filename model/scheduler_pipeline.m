-- gather scheduler and plane writer of lane 0, cycle by cycle

const
  ROWS: 3;
  BEATS: 2;
  LANES: 4;
  CLOSE_WAIT: 8;
  CREDIT_AGE: 4;
  THRESHOLD: 32;
  LATENCY: 6;

  -- register stages on each watermark crossing, 0 or 1
  WATERMARK_STAGES: 1;

  -- early cam_first from the camera
  CLOSES: true;

  -- every voxel through the pipeline, where the watermarks need only each slab's last
  ALL_VOXELS: false;

type
  tag_t: 0..3;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  position_t: 0..LANES*BEATS-1;
  beat_t: 0..BEATS;
  word_t: 0..2*BEATS;
  wait_t: 0..CLOSE_WAIT-1;
  stage_t: 0..LATENCY;
  camera_t: enum { IDLE, BEAT, FIRST, FIRST_OF_STACK };
  pixel_t: enum { NO_PIXEL, PIXEL_BEAT, PIXEL_FIRST, PIXEL_CLOSE };
  config_t: enum { NO_CONFIG, START, START_EMPTY };
  voxel_t: enum { NO_VOXEL, VOXEL, LAST_VOXEL };

var
  -- top pixel distribution towards lane 0
  top_plane: tag_t;
  in_plane: boolean;
  at_row: row_t;
  at_position: position_t;
  close_wait: wait_t;
  ready_copy: array [0..CREDIT_AGE] of boolean;
  pix_out: pixel_t;

  -- top slab sequencer
  slab_request: boolean;
  request_empty: boolean;
  slab_running: boolean;
  cfg_out: config_t;

  -- top voxel alignment
  vox_in: voxel_t;
  last_in_fifo: boolean;
  pushes: 0..THRESHOLD;
  vox_ready_out: boolean;

  -- lane ports
  pix_in: pixel_t;
  cfg_in: config_t;
  vox_ready_in: boolean;
  pix_ready: boolean;
  vox_out: voxel_t;

  -- plane writer
  plane: tag_t;
  written: rows_t;
  claimed: rows_t;
  beats: beat_t;
  row: row_t;
  queued: word_t;
  stored: word_t;
  close_pending: boolean;

  -- watermark crossings
  written_plane_seen: tag_t;
  written_seen: rows_t;
  consumed_slab_seen: tag_t;
  consumed_done_seen: boolean;
  consumed_seen: row_t;

  -- gather scheduler
  slab: tag_t;
  slab_done: boolean;
  consumed: row_t;
  next_v: row_t;
  next_straddled: boolean;
  next_last: boolean;
  second_read: boolean;
  second_v: row_t;
  pipe: array [0..LATENCY] of voxel_t;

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

-- the writer's view of C
function consumed_slab_view(): tag_t;
begin
  if WATERMARK_STAGES = 1 then
    return consumed_slab_seen;
  end;
  return slab;
end;

function consumed_done_view(): boolean;
begin
  if WATERMARK_STAGES = 1 then
    return consumed_done_seen;
  end;
  return slab_done;
end;

function consumed_view(): row_t;
begin
  if WATERMARK_STAGES = 1 then
    return consumed_seen;
  end;
  return consumed;
end;

-- rule 2 for row r of plane p
function row_allowed(p: tag_t; r: row_t): boolean;
var d: tag_t;
begin
  d := ahead(consumed_slab_view(), last_tag(p));
  assert d != 2 "consumed-row tag outside its window";
  if d = 0 then
    return consumed_done_view() | consumed_view() > r;
  end;
  return d = 1;
end;

function next_row_allowed(): boolean;
begin
  if written < ROWS then
    return row_allowed(plane, written);
  end;
  return row_allowed(next_tag(plane), 0);
end;

function credit_at_watermark(): boolean;
var p: tag_t;
var r: rows_t;
begin
  if written < ROWS then
    p := plane;
    r := written;
  else
    p := next_tag(plane);
    r := 0;
  end;
  return consumed_slab_view() = last_tag(p) & !consumed_done_view() & consumed_view() = r + 1;
end;

-- the scheduler's view of W
function written_plane_view(): tag_t;
begin
  if WATERMARK_STAGES = 1 then
    return written_plane_seen;
  end;
  return plane;
end;

function written_view(): rows_t;
begin
  if WATERMARK_STAGES = 1 then
    return written_seen;
  end;
  return written;
end;

-- rule 1 for a gather of slab s at row v
function rows_ready(s: tag_t; v: row_t): boolean;
var d: tag_t;
begin
  d := ahead(written_plane_view(), s);
  assert d != 2 "written-row tag outside its window";
  if d = 0 then
    return written_view() >= v + 2;
  end;
  return d = 1;
end;

-- checks on the banks, against the writer's registers before the edge

procedure check_read(q: tag_t; x: row_t);
var d: tag_t;
begin
  d := ahead(plane, q);
  assert d != 3 "gather reads a plane that has not begun";
  if d = 0 then
    assert beats = 0 | row != x "gather reads a row under write";
    assert x < written "gather reads a row that is not yet written";
  elsif d = 2 then
    assert x >= claimed "gather reads a row that a later plane has overwritten";
  end;
end;

procedure check_gather(v: row_t);
begin
  check_read(last_tag(slab), v);
  check_read(last_tag(slab), v + 1);
  check_read(slab, v);
  check_read(slab, v + 1);
end;

procedure check_overwrite(p: tag_t; r: row_t);
var s: tag_t;
begin
  s := last_tag(p);
  if slab = s then
    assert slab_done | consumed > r "writer overwrites a row that the running slab still needs";
  elsif ahead(slab, s) = 3 then
    assert cfg_in = START_EMPTY | cfg_out = START_EMPTY | (slab_request & request_empty)
      "writer overwrites a row before the slab that reads it has started";
  end;
end;

function quiet(): boolean;
begin
  return !in_plane & close_wait = 0 & pix_out = NO_PIXEL & pix_in = NO_PIXEL
    & !slab_request & !slab_running & cfg_out = NO_CONFIG & cfg_in = NO_CONFIG
    & beats = 0 & !close_pending & slab_done & !second_read
    & (forall k: stage_t do pipe[k] = NO_VOXEL end)
    & vox_out = NO_VOXEL & vox_in = NO_VOXEL & !last_in_fifo;
end;

startstate
begin
  top_plane := 3;
  in_plane := false;
  undefine at_row;
  undefine at_position;
  close_wait := 0;
  for k: 0..CREDIT_AGE do
    ready_copy[k] := false;
  end;
  pix_out := NO_PIXEL;
  slab_request := false;
  request_empty := false;
  slab_running := false;
  cfg_out := NO_CONFIG;
  vox_in := NO_VOXEL;
  last_in_fifo := false;
  pushes := 0;
  vox_ready_out := false;

  pix_in := NO_PIXEL;
  cfg_in := NO_CONFIG;
  vox_ready_in := false;
  pix_ready := false;
  vox_out := NO_VOXEL;

  plane := 3;
  written := ROWS;
  claimed := ROWS;
  beats := 0;
  undefine row;
  queued := 0;
  stored := 0;
  close_pending := false;

  written_plane_seen := 3;
  written_seen := ROWS;
  consumed_slab_seen := 3;
  consumed_done_seen := true;
  undefine consumed_seen;

  slab := 3;
  slab_done := true;
  undefine consumed;
  undefine next_v;
  undefine next_straddled;
  undefine next_last;
  second_read := false;
  undefine second_v;
  for k: stage_t do
    pipe[k] := NO_VOXEL;
  end;
end;

-- each firing is one clock edge, with the cycle's inputs as parameters
ruleset camera: camera_t; room: boolean; pop: boolean;
        v: row_t; straddled: boolean; last: boolean do
rule "clock"
  -- inputs that make no difference in this cycle take one value
  ((!slab_done & !second_read & isundefined(next_v) & (v < ROWS - 1 | !straddled))
    | (v = 0 & !straddled & !last))
  & (last_in_fifo | !pop)
  & (camera != FIRST_OF_STACK | (!in_plane & close_wait = 0 & ready_copy[CREDIT_AGE]))
  & (camera != BEAT | in_plane)
  & (CLOSES | !in_plane | camera = IDLE | camera = BEAT)
==>
var
  credit_seen: boolean;
  first_beat: boolean;
  writing: boolean;
  issue_v: row_t;
  issue_straddled: boolean;
  issue_last: boolean;
  zero: boolean;
  stage: stage_t;

  n_top_plane: tag_t;
  n_in_plane: boolean;
  n_at_row: row_t;
  n_at_position: position_t;
  n_close_wait: wait_t;
  n_pix_out: pixel_t;
  n_slab_request: boolean;
  n_request_empty: boolean;
  n_slab_running: boolean;
  n_cfg_out: config_t;
  n_last_in_fifo: boolean;
  n_pushes: 0..THRESHOLD+1;

  n_plane: tag_t;
  n_written: rows_t;
  n_claimed: rows_t;
  n_beats: beat_t;
  n_row: row_t;
  n_queued: 0..2*BEATS+2;
  n_stored: word_t;
  n_close_pending: boolean;
  n_pix_ready: boolean;

  n_slab: tag_t;
  n_slab_done: boolean;
  n_consumed: row_t;
  n_next_v: row_t;
  n_next_straddled: boolean;
  n_next_last: boolean;
  n_second_read: boolean;
  n_second_v: row_t;
  n_pipe: array [0..LATENCY] of voxel_t;
begin
  -- scenarios that the run must reach
  cover "pix_close drops a partial segment"
    !CLOSES | (pix_in = PIXEL_CLOSE & beats > 0 & beats < BEATS);
  cover "pix_close waits for a full segment to drain"
    !CLOSES | (pix_in = PIXEL_CLOSE & beats = BEATS & queued > 1);
  cover "write queue at its peak" queued = BEATS + 1;
  cover "row credit in the first cycle that C allows"
    ALL_VOXELS | (!pix_ready & queued = 0 & beats = 0 & !close_pending & credit_at_watermark());
  cover "second read of a straddled gather while the writer fills the plane"
    ALL_VOXELS | (second_read & plane = slab & written < ROWS);
  cover "vox_ready holds a gather back"
    ALL_VOXELS | (!vox_ready_in & !slab_done & !second_read);

  n_top_plane := top_plane;
  n_in_plane := in_plane;
  if isundefined(at_row) then undefine n_at_row; else n_at_row := at_row; end;
  if isundefined(at_position) then undefine n_at_position; else n_at_position := at_position; end;
  n_pix_out := NO_PIXEL;
  n_slab_request := slab_request;
  n_request_empty := request_empty;
  n_slab_running := slab_running;
  n_cfg_out := NO_CONFIG;
  n_last_in_fifo := last_in_fifo;
  if close_wait > 0 then
    n_close_wait := close_wait - 1;
  else
    n_close_wait := 0;
  end;

  n_plane := plane;
  n_written := written;
  n_claimed := claimed;
  n_beats := beats;
  if isundefined(row) then undefine n_row; else n_row := row; end;
  n_queued := queued;
  n_stored := stored;
  n_close_pending := close_pending;
  n_pix_ready := pix_ready;

  n_slab := slab;
  n_slab_done := slab_done;
  if isundefined(consumed) then undefine n_consumed; else n_consumed := consumed; end;
  if isundefined(next_v) then undefine n_next_v; else n_next_v := next_v; end;
  if isundefined(next_straddled) then undefine n_next_straddled; else n_next_straddled := next_straddled; end;
  if isundefined(next_last) then undefine n_next_last; else n_next_last := next_last; end;
  n_second_read := false;
  undefine n_second_v;

  -- pixel distribution
  credit_seen := ready_copy[CREDIT_AGE];
  if in_plane then
    if camera = BEAT & (at_position != 0 | credit_seen) then
      if at_position < BEATS then
        n_pix_out := PIXEL_BEAT;
      end;
      if at_position < LANES * BEATS - 1 then
        n_at_position := at_position + 1;
      elsif at_row < ROWS - 1 then
        n_at_position := 0;
        n_at_row := at_row + 1;
      else
        n_in_plane := false;
        undefine n_at_row;
        undefine n_at_position;
      end;
    elsif camera = FIRST | camera = FIRST_OF_STACK then
      n_pix_out := PIXEL_CLOSE;
      n_close_wait := CLOSE_WAIT - 1;
      n_in_plane := false;
      undefine n_at_row;
      undefine n_at_position;
    end;
  elsif (camera = FIRST | camera = FIRST_OF_STACK) & close_wait = 0 & credit_seen then
    assert !slab_request "plane begins before the last plane's slab has started";
    n_pix_out := PIXEL_FIRST;
    n_top_plane := next_tag(top_plane);
    n_in_plane := true;
    n_at_row := 0;
    n_at_position := 1;
    n_slab_request := true;
    n_request_empty := camera = FIRST_OF_STACK;
  end;

  -- slab sequencer
  if slab_request & !slab_running then
    if request_empty then
      n_cfg_out := START_EMPTY;
    else
      n_cfg_out := START;
      n_slab_running := true;
    end;
    n_slab_request := false;
    n_request_empty := false;
  end;

  -- voxel alignment
  if vox_in = LAST_VOXEL then
    n_last_in_fifo := true;
  end;
  if last_in_fifo & pop then
    n_last_in_fifo := false;
    n_slab_running := false;
  end;
  if room then
    n_pushes := 0;
  else
    n_pushes := pushes;
  end;
  if vox_in != NO_VOXEL then
    n_pushes := n_pushes + 1;
  end;
  assert n_pushes <= THRESHOLD "voxel FIFO overflows";
  cover "eleven voxels reach the FIFO after its last cycle with room"
    !ALL_VOXELS | n_pushes = 11;

  -- plane writer input register
  first_beat := (pix_in = PIXEL_BEAT | pix_in = PIXEL_FIRST) & beats = 0;
  if pix_in = PIXEL_FIRST then
    assert written = ROWS & !close_pending "pix_first inside a plane";
    n_plane := next_tag(plane);
    n_written := 0;
  end;
  if first_beat then
    assert pix_ready "segment without row credit";
    assert n_written < ROWS "segment after the plane has ended";
    check_overwrite(n_plane, n_written);
    n_row := n_written;
    n_claimed := n_written + 1;
    n_beats := 1;
    n_queued := n_queued + 2;
  elsif pix_in = PIXEL_BEAT then
    assert beats > 0 & beats < BEATS "beat outside a segment";
    n_beats := beats + 1;
    n_queued := n_queued + 2;
  end;

  -- plane writer write port
  writing := queued > 0;
  if writing then
    n_queued := n_queued - 1;
    n_stored := stored + 1;
    if n_stored = 2 * BEATS then
      if n_close_pending then
        n_written := ROWS;
        n_close_pending := false;
      elsif written < ROWS then
        n_written := row + 1;
      end;
      n_beats := 0;
      n_stored := 0;
      undefine n_row;
    end;
  end;

  -- pix_close ends the plane once a complete segment is written
  if pix_in = PIXEL_CLOSE then
    if beats > 0 & beats < BEATS then
      n_queued := 0;
      n_stored := 0;
      n_beats := 0;
      undefine n_row;
      n_written := ROWS;
    elsif n_beats = BEATS then
      n_close_pending := true;
    else
      n_written := ROWS;
    end;
  end;
  assert n_queued <= BEATS + 1 "write queue exceeds one segment and a word";

  -- row credit
  if pix_in = PIXEL_CLOSE | first_beat then
    n_pix_ready := false;
  elsif !pix_ready & queued = 0 & beats = 0 & !close_pending & next_row_allowed() then
    n_pix_ready := true;
  end;

  -- gather scheduler
  for k: 0..LATENCY-1 do
    n_pipe[k] := pipe[k + 1];
  end;
  n_pipe[LATENCY] := NO_VOXEL;

  if second_read then
    check_gather(second_v);
  elsif !slab_done then
    if isundefined(next_v) then
      issue_v := v;
      issue_straddled := straddled;
      issue_last := last;
    else
      issue_v := next_v;
      issue_straddled := next_straddled;
      issue_last := next_last;
    end;
    zero := issue_v = ROWS - 1 | issue_v < consumed;

    if vox_ready_in & (zero | rows_ready(slab, issue_v)) then
      if zero then
        stage := LATENCY - 1;
      else
        cover "gather in the first cycle that W allows"
          written_plane_view() = slab & written_view() = issue_v + 2;
        check_gather(issue_v);
        n_consumed := issue_v;
        if issue_straddled then
          n_second_read := true;
          n_second_v := issue_v;
          stage := LATENCY;
        else
          stage := LATENCY - 1;
        end;
      end;

      for k: stage_t do
        if k >= stage then
          assert n_pipe[k] = NO_VOXEL "voxels leave the pipeline out of order";
        end;
      end;
      if issue_last then
        n_pipe[stage] := LAST_VOXEL;
        n_slab_done := true;
        undefine n_consumed;
      elsif ALL_VOXELS then
        n_pipe[stage] := VOXEL;
      end;
      undefine n_next_v;
      undefine n_next_straddled;
      undefine n_next_last;
    else
      n_next_v := issue_v;
      n_next_straddled := issue_straddled;
      n_next_last := issue_last;
    end;
  end;

  if cfg_in != NO_CONFIG then
    assert slab_done & isundefined(next_v) "slab start while a slab runs";
    n_slab := next_tag(slab);
    n_slab_done := cfg_in = START_EMPTY;
    if cfg_in = START then
      n_consumed := 0;
    end;
  end;

  -- port registers and watermark copies take the values from before the edge
  pix_in := pix_out;
  cfg_in := cfg_out;
  vox_ready_in := vox_ready_out;
  vox_in := vox_out;
  vox_out := pipe[0];
  for k: 1..CREDIT_AGE do
    ready_copy[CREDIT_AGE + 1 - k] := ready_copy[CREDIT_AGE - k];
  end;
  ready_copy[0] := pix_ready;
  if WATERMARK_STAGES = 1 then
    written_plane_seen := plane;
    written_seen := written;
    consumed_slab_seen := slab;
    consumed_done_seen := slab_done;
    if isundefined(consumed) then undefine consumed_seen; else consumed_seen := consumed; end;
  end;

  -- top
  top_plane := n_top_plane;
  in_plane := n_in_plane;
  if isundefined(n_at_row) then undefine at_row; else at_row := n_at_row; end;
  if isundefined(n_at_position) then undefine at_position; else at_position := n_at_position; end;
  close_wait := n_close_wait;
  pix_out := n_pix_out;
  slab_request := n_slab_request;
  request_empty := n_request_empty;
  slab_running := n_slab_running;
  cfg_out := n_cfg_out;
  last_in_fifo := n_last_in_fifo;
  pushes := n_pushes;
  vox_ready_out := room;

  -- lane
  pix_ready := n_pix_ready;
  plane := n_plane;
  written := n_written;
  claimed := n_claimed;
  beats := n_beats;
  if isundefined(n_row) then undefine row; else row := n_row; end;
  queued := n_queued;
  stored := n_stored;
  close_pending := n_close_pending;

  slab := n_slab;
  slab_done := n_slab_done;
  if isundefined(n_consumed) then undefine consumed; else consumed := n_consumed; end;
  if isundefined(n_next_v) then undefine next_v; else next_v := n_next_v; end;
  if isundefined(n_next_straddled) then undefine next_straddled; else next_straddled := n_next_straddled; end;
  if isundefined(n_next_last) then undefine next_last; else next_last := n_next_last; end;
  second_read := n_second_read;
  if isundefined(n_second_v) then undefine second_v; else second_v := n_second_v; end;
  pipe := n_pipe;
end;
end;

-- the run with all voxels followed leaves liveness to the other run
liveness "lane drains once the camera idles" ALL_VOXELS | quiet();
