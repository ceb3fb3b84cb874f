`timescale 1ns/1ps

package wue_gating_pkg;

  int gates_in_design;
  int gates_checked;
  int gates_under_root;
  int gates_enabled;
  int macros_checked;
  int pins_checked;
  int pins_accessed;
  longint accesses;
  longint edges;
  longint gated_off;
  longint gate_requests;
  longint unknown;
  int parents_checked;
  int children_checked;
  longint parent_edges;
  longint unknown_parent_edges;
  int misses;

  // a pin or gate prints its first misses, then only a count
  localparam int SHOWN = 20;

endpackage
