#!/bin/sh
# The ECO stage's detailed route (flow/eco_route.tcl), one OpenROAD process for each attempt, each on
# the database that flow/eco_apply.tcl wrote. First the nets whose wires would stop the router with
# DRT-1231 are listed (flow/eco_boundary_nets.py). An attempt that stops on DRT-1231 all the same
# exits with status 3 after writing what the next attempt is to do to eco_route_state.txt; any other
# status ends the loop. flow/eco_route.tcl makes at most two attempts that move cells and then one
# that routes every signal net, so a fourth attempt that asks for another is an error.
set -u
out=${FLOW_OUT:-build/flow}
threads=${FLOW_ROUTE_THREADS:-14}
max_attempts=4

rm -f "$out/eco_route_state.txt" "$out/eco_boundary_nets.txt"
openroad -no_init -python -exit flow/eco_boundary_nets.py "$out/eco_placed.odb" "$out/eco_boundary_nets.txt" || exit 1
test -f "$out/eco_boundary_nets.txt" || { echo "eco route: no list of boundary nets written" >&2; exit 1; }

attempt=1
while [ $attempt -le $max_attempts ]; do
  ECO_ROUTE_ATTEMPT=$attempt openroad -no_init -threads "$threads" -exit flow/eco_route.tcl
  status=$?
  if [ $status -ne 3 ]; then
    exit $status
  fi
  attempt=$((attempt + 1))
done
echo "eco route: DRT-1231 in all $max_attempts attempts" >&2
exit 1
