#!/bin/sh
# deliberate test bug: the idle activity is replaced by the full-load window, so idle power equals
# full-load power.
cp "$1/steady.vcd" "$1/idle.vcd"
