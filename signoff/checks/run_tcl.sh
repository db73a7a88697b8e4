#!/bin/sh
# openroad and sta read no script arguments, so they are handed over in a small command file.
if [ $# -lt 2 ]; then
  echo "usage: run_tcl.sh openroad|sta SCRIPT [ARGUMENT ...]" >&2
  exit 2
fi
tool=$1
script=$2
shift 2
name=$(basename "$script" .tcl)
command=$(mktemp "${TMPDIR:-/tmp}/$name.XXXXXX.tcl")
trap 'rm -f "$command"' EXIT

{
  printf 'set argv [list'
  for argument in "$@"; do
    printf ' {%s}' "$argument"
  done
  printf ']\n'
  printf 'set check_name {%s}\n' "$name"
  printf 'if {[catch {source {%s}} message]} {\n' "$script"
  printf '  if {$message ne "check failed"} { puts "CHECK FAIL $check_name: $message" }\n'
  printf '  exit 1\n'
  printf '}\n'
  printf 'exit 0\n'
} > "$command"

"$tool" -no_init -no_splash -threads "${CHECK_THREADS:-4}" -exit "$command"
