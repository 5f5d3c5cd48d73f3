#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing and clock tree check of a level
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True

HERE = Path(__file__).resolve().parent
SESSION_SCRIPT = HERE / 'flat_timing.tcl'

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The specification's clock limits (section 7) and its clock transition limit
CORE_CLOCK = 'clk'
SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = 5.1
CLOCK_SLEW_LIMIT_NS = 0.5

# Drivers with loads but no parasitics that are still accepted. Extraction
# covers every routed net, so none is.
UNANNOTATED_ALLOWED = 0

SLACK_ROLES = ('slow', 'fast')
SESSION_TIMEOUT_S = 3600
KIT_STDCELL = '{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib'


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def read_config(path, seen=None):
    if seen is None:
        seen = set()
    path = Path(path)
    if path.resolve() in seen:
        raise InputError(f'{path} is included twice')
    seen.add(path.resolve())
    if not path.is_file():
        raise InputError(f'missing configuration {path}')
    with open(path, 'rb') as handle:
        data = tomllib.load(handle)
    merged = {'corner': [], 'macro': [], 'mode': [], 'vars': {}}
    includes = data.get('include', [])
    for include in [includes] if isinstance(includes, str) else includes:
        inner = read_config(include, seen)
        for key in ('corner', 'macro', 'mode'):
            merged[key] += inner[key]
        merged['vars'].update(inner['vars'])
        for key, value in inner.items():
            merged.setdefault(key, value)
    for key in ('corner', 'macro', 'mode'):
        merged[key] += data.get(key, [])
    merged['vars'].update(data.get('vars', {}))
    for key, value in data.items():
        if key not in merged:
            merged[key] = value
    return merged


def by_name(entries):
    found = {}
    for entry in entries:
        found.setdefault(entry['name'], {}).update(entry)
    return found


def expand(text, variables):
    def replace(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        raise InputError(f'{text}: ${name} is not set')
    path = re.sub(r'\$\{(\w+)\}|\$(\w+)', replace, text)
    if '*' in path:
        matches = sorted(glob.glob(path))
        if not matches:
            raise InputError(f'nothing matches {path}')
        return matches
    return [path]


def paths(value, variables):
    items = [value] if isinstance(value, str) else list(value)
    return [Path(found) for item in items for found in expand(item, variables)]


def existing(path, what):
    if not Path(path).is_file():
        raise InputError(f'missing {what} {path}')
    return os.path.abspath(path)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def plan(options):
    config = read_config(options.config)
    variables = config['vars']
    if config.get('kit') != 'ihp-sg13g2':
        raise InputError(f'kit {config.get("kit")} is not handled')
    pdk_root = os.environ.get('PDK_ROOT')
    if not pdk_root:
        raise InputError('PDK_ROOT is not set')
    design = Path(existing(paths(config['design'], variables)[0], 'design'))
    top_module = json.loads(design.read_text())['top']

    # Hardened partitions are the macros that carry a sign-off run of their own
    chosen = dict(item.split('=', 1) for item in options.partition)
    macros = by_name(config['macro'])
    partitions = {}
    libraries = {}
    for name, macro in macros.items():
        if 'report' in macro or name in chosen:
            folder = chosen.pop(name, None) or str(paths(macro['report'], variables)[0].parent)
            partitions[name] = Path(folder)
        else:
            libraries[name] = macro.get('lib', {})
    if chosen:
        raise InputError(f'no macro {", ".join(chosen)} in {options.config}')

    top = Path(options.top_dir)
    netlists = [existing(top / 'layout' / 'final.v', 'netlist')]
    netlists += [existing(folder / 'layout' / 'final.v', 'netlist') for folder in partitions.values()]

    corners = by_name(config['corner'])
    if not corners:
        raise InputError(f'no corner in {options.config}')
    modes = config['mode']
    if not modes:
        raise InputError(f'no mode in {options.config}')

    sessions = []
    for mode in modes:
        sdc = [existing(path, 'SDC') for path in paths(mode['sdc'], variables)]
        extra = [existing(path, 'SDC fragment') for path in options.extra_sdc]
        mode_vars = [str(word) for pair in mode.get('vars', {}).items() for word in pair]
        for corner, entry in corners.items():
            if corner not in mode.get('corners', corners):
                continue
            role = entry.get('role')
            if role not in ('slow', 'typical', 'fast'):
                raise InputError(f'corner {corner} has no role')
            if 'lib' in entry:
                libs = [existing(path, 'Liberty') for path in paths(entry['lib'], variables)]
            else:
                libs = [existing(KIT_STDCELL.format(pdk=pdk_root, corner=corner), 'Liberty')]
            for name, lib in libraries.items():
                view = lib.get(role) if isinstance(lib, dict) else lib
                if not view:
                    raise InputError(f'macro {name} has no {role} Liberty')
                libs += [existing(path, 'Liberty') for path in paths(view, variables)]
            name = f'{mode["name"]}.{corner}'
            folder = Path(options.out) / 'sessions'
            environment = {
                'FLAT_TOP': top_module,
                'FLAT_MODE': mode['name'],
                'FLAT_CORNER': corner,
                'FLAT_ROLE': role,
                'FLAT_LIBS': ' '.join(libs),
                'FLAT_NETLISTS': ' '.join(netlists),
                'FLAT_PARTITIONS': ' '.join(partitions),
                'FLAT_TOP_SPEF': existing(top / 'parasitics' / f'{corner}.spef', 'parasitics'),
                'FLAT_SDC': ' '.join(sdc),
                'FLAT_EXTRA_SDC': ' '.join(extra),
                'FLAT_VARS': ' '.join(mode_vars),
                'FLAT_ROOT': str(Path.cwd()),
                'FLAT_RESULTS': os.path.abspath(folder / f'{name}.tsv'),
                'FLAT_PATHS': os.path.abspath(folder / f'{name}.paths.rpt'),
                'FLAT_CLOCK_SLEW_LIMIT': str(CLOCK_SLEW_LIMIT_NS),
                'FLAT_WATCH': options.watch,
            }
            for module, partition in partitions.items():
                environment[f'FLAT_SPEF_{module}'] = existing(
                    partition / 'parasitics' / f'{corner}.spef', 'parasitics')
            sessions.append({'name': name, 'mode': mode['name'], 'corner': corner, 'role': role,
                             'env': environment, 'log': folder / f'{name}.log'})
    return sessions, top_module, partitions


def run_session(session):
    session['log'].parent.mkdir(parents=True, exist_ok=True)
    results = Path(session['env']['FLAT_RESULTS'])
    results.unlink(missing_ok=True)
    environment = dict(os.environ, **session['env'])
    command = ['sta', '-no_init', '-no_splash', '-exit', str(SESSION_SCRIPT)]
    with open(session['log'], 'w') as log:
        log.write(' '.join(shlex.quote(word) for word in command) + '\n')
        log.flush()
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=session['log'].parent, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = 'a time-out'
    return status


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def read_results(session, status):
    rows = {'clock': {}, 'unmeasured': {}, 'clock_pin': [], 'slew_pin': [], 'instances': [], 'watch': [],
            'problems': []}
    results = Path(session['env']['FLAT_RESULTS'])
    if status != 0:
        rows['problems'].append(f'sta ended with {status}' if isinstance(status, str) else f'sta exit status {status}')
    if not results.is_file():
        rows['problems'].append('no results')
        return rows
    for line in results.read_text().splitlines():
        fields = line.split('\t')
        kind = fields[0]
        if kind == 'clock':
            rows['clock'][(fields[1], fields[2])] = fields[3:]
        elif kind == 'unmeasured':
            rows['unmeasured'][fields[1]] = fields[2:]
        elif kind in ('clock_pin', 'slew_pin', 'instances', 'watch'):
            rows[kind].append(fields[1:])
        elif kind == 'slack':
            rows[('slack', fields[1])] = fields[2:]
        elif kind == 'error':
            rows['problems'].append('error: ' + ' '.join(fields[1:]))
        else:
            rows[kind] = fields[1:]
    if 'done' not in rows:
        rows['problems'].append('the session did not finish')
    if session['env']['FLAT_WATCH'] and not rows['watch']:
        rows['problems'].append(f"no register matches {session['env']['FLAT_WATCH']}")

    # Timer errors, and parasitics that name what the netlist lacks
    log = session['log'].read_text(errors='replace').splitlines()
    rows['errors'] = [line for line in log if re.match(r'(Error|\[ERROR)', line)]
    rows['spef_warnings'] = [line for line in log if re.match(r'Warning', line) and '.spef' in line]
    rows['problems'] += rows['errors'][:3]
    unmatched = [line for line in log if re.match(r'Warning', line) and '.sdc line' in line]
    if unmatched:
        rows['problems'].append(f'{len(unmatched)} SDC warnings: {unmatched[0].strip()}')
    return rows


def judge(sessions, partitions, outcomes):
    items = []

    def item(name, passed, text):
        items.append((name, passed, text))

    # Parasitics, by corner over its modes
    for corner in dict.fromkeys(session['corner'] for session in sessions):
        missing = idle = 0
        warnings = []
        examples = []
        known = True
        for session in sessions:
            if session['corner'] != corner:
                continue
            rows = outcomes[session['name']]
            warnings += rows.get('spef_warnings', [])
            if 'parasitics' not in rows:
                known = False
                continue
            missing = max(missing, int(rows['parasitics'][0]))
            idle = max(idle, int(rows['parasitics'][1]))
            examples = examples or rows['parasitics'][2:5]
        if not known:
            item(f'parasitics/{corner}', False, 'not read')
            continue
        text = f'{missing} loaded nets unannotated (allowed {UNANNOTATED_ALLOWED}), {idle} drivers without loads'
        if examples:
            text += ', e.g. ' + ' '.join(examples)
        if warnings:
            text += f', {len(warnings)} SPEF warnings: {warnings[0].strip()}'
        item(f'parasitics/{corner}', missing <= UNANNOTATED_ALLOWED and not warnings, text)

    # Copies of each hardened partition, each with its own parasitics
    for module in partitions:
        found = set()
        for rows in outcomes.values():
            found |= {' '.join(entry[2:]) for entry in rows['instances'] if entry[0] == module}
        text = ' | '.join(sorted(found)) or 'no instance found'
        item(f'partition/{module}', len(found) == 1, text + ', parasitics read with -path each')

    for session in sessions:
        rows = outcomes[session['name']]
        label = f'{session["mode"]}/{session["corner"]}'
        if rows['problems']:
            item(f'session/{label}', False, '; '.join(rows['problems']))

    # Setup and hold
    for session in sessions:
        if session['role'] not in SLACK_ROLES:
            continue
        rows = outcomes[session['name']]
        label = f'{session["mode"]}/{session["corner"]}'
        for check in ('setup', 'hold'):
            values = rows.get(('slack', check))
            if not values or values[0] == 'none':
                item(f'{check}/{label}', False, 'no timed path' if values else 'not measured')
                continue
            wns, tns, count, endpoint, startpoint = float(values[0]), float(values[1]), values[2], values[3], values[4]
            text = f'WNS {wns:+.3f} ns, TNS {tns:.3f} ns, {count} failing endpoints'
            if wns < 0:
                text += f', worst {startpoint} to {endpoint}'
            item(f'{check}/{label}', wns >= 0 and not rows['problems'], text)

    # Clock arrivals at every flip-flop of both levels
    for session in sessions:
        rows = outcomes[session['name']]
        label = f'{session["mode"]}/{session["corner"]}'
        clocks = sorted({clock for clock, kind in rows['clock']}, key=lambda name: (name != CORE_CLOCK, name))
        if CORE_CLOCK not in clocks:
            item(f'skew/{CORE_CLOCK}/{label}', False, 'the clock reaches no register')
        for clock in clocks:
            flops = rows['clock'].get((clock, 'flops'), ['0'])
            if int(flops[0]) == 0:
                item(f'skew/{clock}/{label}', False, 'no flip-flop measured')
                continue
            count = int(flops[0])
            early, low, high, mean, late = (float(value) for value in flops[1:6])
            spread = high - low
            text = f'{count} flip-flops at {low:.3f} to {high:.3f} ns, mean {mean:.3f}, spread {spread:.3f} ns'
            passed = late <= INSERTION_LIMIT_NS
            if clock == CORE_CLOCK:
                text += f' (limit {SKEW_LIMIT_NS})'
                passed = passed and spread <= SKEW_LIMIT_NS + 5e-5
            text += f', insertion {late:.3f} ns (limit {INSERTION_LIMIT_NS})'
            text += f', latest {flops[7]}'
            unmeasured = rows['unmeasured'].get(clock, ['0'])
            if int(unmeasured[0]):
                text += f', {unmeasured[0]} register clock pins without a propagated arrival, e.g. {unmeasured[1]}'
                passed = False
            macros = rows['clock'].get((clock, 'macros'), ['0'])
            if int(macros[0]):
                text += f'; {macros[0]} SRAM clock pins at {float(macros[2]):.3f} to {float(macros[3]):.3f} ns'
            item(f'skew/{clock}/{label}', passed and not rows['problems'], text)

    # Registers reached by no clock
    for mode in dict.fromkeys(session['mode'] for session in sessions):
        counts = [outcomes[session['name']].get('unclocked') for session in sessions if session['mode'] == mode]
        if any(count is None for count in counts):
            item(f'clocked/{mode}', False, 'not measured')
            continue
        worst = max(counts, key=lambda row: int(row[0]))
        text = f'{worst[0]} register clock pins reached by no clock'
        if int(worst[0]):
            text += ', e.g. ' + ' '.join(worst[1:4])
        item(f'clocked/{mode}', int(worst[0]) == 0, text)

    # Clock tree transitions
    for session in sessions:
        rows = outcomes[session['name']]
        label = f'{session["mode"]}/{session["corner"]}'
        if 'slew' not in rows:
            item(f'clock_slew/{label}', False, 'not measured')
            continue
        count, worst, pin, over = rows['slew']
        text = (f'{count} clock tree pins, worst {float(worst):.3f} ns at {pin}, '
                f'{over} over {CLOCK_SLEW_LIMIT_NS} ns')
        item(f'clock_slew/{label}', int(count) > 0 and int(over) == 0 and not rows['problems'], text)
    return items


def write_report(path, options, top_module, sessions, partitions, outcomes, items):
    lines = ['Flat timing and clock tree check', '']
    lines.append(f'configuration  {options.config}')
    lines.append(f'top            {top_module} from {options.top_dir}')
    for module, folder in partitions.items():
        lines.append(f'partition      {module} from {folder}')
    for fragment in options.extra_sdc:
        lines.append(f'extra SDC      {fragment}')
    for mode in dict.fromkeys(session['mode'] for session in sessions):
        sdc = next(session['env']['FLAT_SDC'] for session in sessions if session['mode'] == mode)
        lines.append(f'mode           {mode}: {sdc}')
    for corner in dict.fromkeys(session['corner'] for session in sessions):
        libs = next(session['env']['FLAT_LIBS'] for session in sessions if session['corner'] == corner)
        lines.append(f'corner         {corner}: {libs}')
    lines.append('')
    lines += [f'{name:44s} {"PASS" if passed else "FAIL"}  {text}' for name, passed, text in items]
    for session in sessions:
        rows = outcomes[session['name']]
        seconds = rows.get('done', ['?'])[0]
        lines += ['', f'{session["name"]}: {seconds} s, log {session["log"]}, paths {session["env"]["FLAT_PATHS"]}']
        for clock, kind, pin, middle, late in rows['clock_pin']:
            lines.append(f'  arrival  {clock:8s} {kind:6s} {float(middle):7.3f} ns (late {float(late):.3f})  {pin}')
        for pin, slew in rows['slew_pin']:
            lines.append(f'  slew     {float(slew):7.3f} ns  {pin}')
        for clock, pin, early, late, setup, hold in rows['watch']:
            lines.append(f'  watched  {clock:8s} clock {float(early):.3f} to {float(late):.3f} ns, '
                         f'setup {setup or "none"} ns, hold {hold or "none"} ns  {pin}')
    Path(path).write_text('\n'.join(lines) + '\n')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Time both levels flat and measure their clock trees.')
    parser.add_argument('--config', required=True, help='sign-off configuration of the top, e.g. signoff/nishio_fm.toml')
    parser.add_argument('--top-dir', required=True, help="the top's sign-off folder, with layout/ and parasitics/")
    parser.add_argument('--partition', action='append', default=[],
                        help="MODULE=FOLDER, a hardened partition's sign-off folder (default: its report's)")
    parser.add_argument('--extra-sdc', action='append', default=[], help='SDC fragment read after the mode')
    parser.add_argument('--watch', default='', help='registers whose clock arrival and slacks are reported, a glob')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--jobs', type=int, default=4, help='sessions run at once, at most 4')
    options = parser.parse_args()

    try:
        sessions, top_module, partitions = plan(options)
    except InputError as error:
        print(f'flat_timing: FAIL ({error})')
        return 1

    jobs = max(1, min(options.jobs, 4))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        statuses = dict(zip([session['name'] for session in sessions], pool.map(run_session, sessions)))
    outcomes = {session['name']: read_results(session, statuses[session['name']]) for session in sessions}

    items = judge(sessions, partitions, outcomes)
    report = Path(options.out) / 'flat_timing.rpt'
    write_report(report, options, top_module, sessions, partitions, outcomes, items)
    for name, passed, text in items:
        print(f'{name:44s} {"PASS" if passed else "FAIL"}  {text}')
    print(f'report: {report}')
    failed = [name for name, passed, text in items if not passed]
    if failed:
        shown = ', '.join(failed[:4]) + (f' and {len(failed) - 4} more' if len(failed) > 4 else '')
        print(f'flat_timing: FAIL ({len(failed)} of {len(items)} items: {shown})')
        return 1
    print(f'flat_timing: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
