# run dropped_first: a plane cut by a cam_first that no stack takes, then a start
/^  initial begin$/{
N
/\n    model = new();$/i\
  // +test=dropped_first\
  // A complete plane with no gap after row 63, then a plane cut at beat 1 by a\
  // cam_first that no stack takes. The start of the next stack arrives while\
  // that cam_first is held, +offset=N cycles after the camera reaches row 63, and\
  // the plane it begins is cut at beat 1 while lane 3 still writes row 63.\
  task automatic test_dropped_first();\
    settings_t s;\
    int offset = 0;\
    int base;\
    void'($value$plusargs("offset=%d", offset));\
    start_up();\
    s = standard(2);\
    s.grid_size = 32'h0;\
    s.v_start = 32'h0002_0000;\
    start_stack(s);\
    base = plane_tag;\
    send_plane(PLANE_ROWS, 0, 0, 1'b1);\
    send_plane(0, 1);\
    send_plane(0, 1);\
    send_plane(0, 1);\
    send_plane();\
    wait_camera(base, PLANE_ROWS - 1);\
    wait_cycles(offset);\
    write_register(ADDR_CONTROL, 32'h1);\
    camera_wait();\
    wait_drained("plane after a dropped cam_first");\
    check_counters("plane after a dropped cam_first");\
    check_status("plane after a dropped cam_first");\
  endtask\

}
s/^\(      "two_closes": test_two_closes();\)$/\1\
      "dropped_first": test_dropped_first();/
