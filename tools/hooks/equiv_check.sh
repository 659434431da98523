#!/bin/bash
# Proves one netlist of a level equal to the level's RTL with eqcheck
set -euo pipefail

if [ ! -f "$NETLIST" ]; then
  echo "equiv: no netlist $NETLIST"
  exit 1
fi

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder of OUT with every input in OUT/in.
out=$(realpath -m "$OUT")
rm -rf "$out"
mkdir -p "$out/in"
repo=$PWD

# libraries of the kit
libs=()
for lib in $(echo 'source [file join $::env(TECH) tech.tcl]; puts $tech(libs,slow)' | tclsh); do
  libs+=("$(realpath "$lib")")
done

# reference from the RTL, with the boxes of the level and without the dropped outputs
ref_args=(--top "$LEVEL" --findings "$out/in/findings.txt" -o "$out/in/ref.v")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in $BLACKBOX; do
  ref_args+=(--blackbox "$box")
done
for port in $DROPPED; do
  ref_args+=(--remove-port "$port")
done
$SYNTH ref "${ref_args[@]}" $RTL $BLACKBOX_RTL > "$out/ref.log" 2>&1 || {
  tail -n 20 "$out/ref.log"
  echo "equiv: the reference was not written, see $out/ref.log"
  exit 1
}

# Candidate copy. Cells without connections (taps, fill, decaps) go, and the
# dropped outputs become wires. The box inputs in TIED are tied low as in the
# RTL, because the chains through the boxes only shift while scan_en is high.
python3 - "$NETLIST" "$out/in/net.v" "$out/in/ref.v.boxes" "$LEVEL" \
  "$DROPPED" "$BLACKBOX" "$TIED" <<'EOF'
import re
import sys

source, target, boxes_file, top, dropped, boxes, tied = sys.argv[1:8]
text = open(source).read()
text = re.sub(r'^[ \t]*\w+[ \t]+\S+[ \t]*\(\s*\);[ \t]*\n', '', text, flags=re.M)

start = re.search(r'^\s*module\s+%s\b' % re.escape(top), text, flags=re.M)
if not start:
    sys.exit('equiv: no module %s in %s' % (top, source))
head_end = text.index(');', start.end())
before, head, rest = text[:start.start()], text[start.start():head_end], text[head_end:]
for port in dropped.split():
    head, found = re.subn(r'(\(\s*)%s\s*,\s*|,\s*%s\b' % (port, port),
                          lambda m: m.group(1) or '', head, count=1)
    declared = re.compile(r'^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;' % port, flags=re.M)
    rest, declarations = declared.subn(r'\1wire\2 %s;' % port, rest, count=1)
    if not found or not declarations:
        sys.exit('equiv: no output %s in %s' % (port, source))
text = before + head + rest

box_text = open(boxes_file).read()
for box in boxes.split():
    body = re.search(r'module\s+%s\b(.*?)endmodule' % re.escape(box), box_text, flags=re.S)
    if not body:
        sys.exit('equiv: no box %s in %s' % (box, boxes_file))
    instances = len(re.findall(r'^\s*%s\s+\S+\s*\(' % re.escape(box), text, flags=re.M))
    for pin in tied.split():
        width = re.search(r'input\s*(?:\[(\d+):(\d+)\])?\s*%s\s*;' % pin, body.group(1))
        if not width:
            continue
        bits = abs(int(width.group(1) or 0) - int(width.group(2) or 0)) + 1
        pieces = []
        position = 0
        count = 0
        for instance in re.finditer(r'^\s*%s\s+\S+\s*\(' % re.escape(box), text, flags=re.M):
            end = text.index(');', instance.end())
            connection = text.find('.%s(' % pin, instance.end(), end)
            if connection < 0:
                continue
            first = connection + len(pin) + 2
            depth = 1
            index = first
            while depth:
                depth += {'(': 1, ')': -1}.get(text[index], 0)
                index += 1
            pieces += [text[position:first], "%d'b0" % bits]
            position = index - 1
            count += 1
        text = ''.join(pieces) + text[position:]
        if count != instances:
            sys.exit('equiv: %d of %d instances of %s connect %s' % (count, instances, box, pin))

open(target, 'w').write(text)
EOF

# Synthesis stages as hints. Each stage gets the box modules appended, since
# eqcheck reads the stages without the boxes file and leaves them out otherwise.
mkdir -p "$out/in/stages"
if [ -d "$STAGES" ]; then
  for stage in "$STAGES"/*; do
    name=$(basename "$stage")
    cp "$stage" "$out/in/stages/$name"
    if [[ $name == *.v ]] && grep -q '^module' "$out/in/ref.v.boxes"; then
      grep -v '^/\*' "$out/in/ref.v.boxes" >> "$out/in/stages/$name"
    fi
  done
fi

# job file
clock_list=$(printf "'%s', " $CLOCKS)
control_rule=on
if [ $(wc -w <<< "$CLOCKS") -gt 1 ]; then
  control_rule=off
fi
constant_list=
for held in $HELD; do
  constant_list+="${held%%=*}: ${held#*=}, "
done
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$LEVEL|" \
    -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|${constant_list%, }|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET|" \
    "$repo/tools/hooks/equiv_job.yaml.in" > "$out/job.yaml"

# The budget ends the search. The time-out is a second guard, and either
# counts as a failure.
cd "$out"
started=$(date +%s)
status=0
timeout $((BUDGET + 300)) $EQUIV_RUN job.yaml > equiv.log 2>&1 || status=$?
took=$(( $(date +%s) - started ))
verdict=$(grep -o 'Verdict: .*' equiv.log | tail -n 1 || true)
echo "$NETLIST: exit $status after $took s. ${verdict:-no verdict}" | tee result.txt
if [ $status -ne 0 ]; then
  grep -E 'diagnosis|difference|refused|not decided' equiv.log | head -n 20 || true
  echo "equiv: failed, see $out/equiv.log"
fi
exit $status
