#!/usr/bin/env python3
# ============================================================================
# check_grade.py : derived grade values against the installed kit
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import lef  # noqa: E402
import liberty  # noqa: E402

# ----------------------------------------------------------------------------
# Expected grade
# ----------------------------------------------------------------------------
AGING = Decimal('0.06')
AGED_SUFFIX = '_eol'
DELAY_TABLES = {'cell_rise', 'cell_fall'}
TRANSITION_TABLES = {'rise_transition', 'fall_transition'}
CONSTRAINT_TABLES = {'rise_constraint', 'fall_constraint'}
MAX_TRANSITION_DATA = Decimal('1.0')
MAX_TRANSITION_CLOCK = Decimal('0.5')
TRUNK_RULE = 'clock_trunk'
TRUNK_LAYERS = ['Metal4', 'Metal5']

KIT_SLOW = [
    'sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
    'sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib',
    'sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib',
]
KIT_FAST = [
    'sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib',
    'sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib',
    'sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib',
]

LIMIT_SETTINGS = {
    'grade_max_transition_data': ('data limit', MAX_TRANSITION_DATA),
    'grade_max_transition_clock': ('clock limit', MAX_TRANSITION_CLOCK),
}
RULE_SETTING = 'grade_clock_trunk_rule'

SHOWN_PER_FILE = 25


class Report:
    def __init__(self):
        self.compared = 0
        self.failures = {}
        self.shown = {}
        self.kinds = {}

    def count(self, kind):
        self.compared += 1
        self.kinds[kind] = self.kinds.get(kind, 0) + 1

    def fail(self, source, reason, message):
        self.failures[reason] = self.failures.get(reason, 0) + 1
        count = self.shown.get(source, 0)
        self.shown[source] = count + 1
        if count < SHOWN_PER_FILE:
            print(f'FAIL {source}: {message}')
        elif count == SHOWN_PER_FILE:
            print(f'FAIL {source}: further failures of this file not shown')

    def summary(self):
        return ', '.join(f'{reason} ({count})' for reason, count in self.failures.items())


# ----------------------------------------------------------------------------
# Liberty comparison
# ----------------------------------------------------------------------------
def tolerance(kit_text, derived_text):
    """Half a unit in the last digit of the finer of the two values."""
    exponent = min(Decimal(kit_text).as_tuple().exponent, Decimal(derived_text).as_tuple().exponent)
    return Decimal(5).scaleb(exponent - 1)


def number_texts(attribute):
    found = []
    for token in attribute.args:
        for start, end, value in liberty.numbers(token):
            found.append((token.text[start - token.start:end - token.start], value))
    return found


def compare_values(kit, derived, rule, where, source, report):
    kit_numbers = number_texts(kit)
    derived_numbers = number_texts(derived)
    if len(kit_numbers) != len(derived_numbers):
        report.fail(source, 'table sizes differ from kit',
                    f'{where}: {len(derived_numbers)} values where the kit has {len(kit_numbers)}')
        return
    for position, ((kit_text, kit_value), (text, value)) in enumerate(zip(kit_numbers, derived_numbers)):
        report.count(rule)
        if rule in ('delay', 'transition'):
            required = kit_value + AGING * abs(kit_value)
            if value < required - tolerance(kit_text, text):
                report.fail(source, f'{"output transitions" if rule == "transition" else "delays"} below 1.06 x kit',
                            f'{where} [{position}] = {text}, below 1.06 x kit {kit_value} = {required}')
        elif rule == 'constraint':
            if value < kit_value - tolerance(kit_text, text):
                report.fail(source, 'constraints below kit', f'{where} [{position}] = {text}, looser than kit {kit_value}')
        elif value != kit_value:
            report.fail(source, f'{rule} values differ from kit', f'{where} [{position}] = {text}, differs from kit {kit_value}')


def compare_groups(kit, derived, path, role, source, report, parent=''):
    kit_items = kit.children
    derived_items = derived.children
    if len(kit_items) != len(derived_items):
        report.fail(source, 'statements differ from kit',
                    f'{path}: {len(derived_items)} statements where the kit has {len(kit_items)}')
        return
    table = None
    if role == 'aged' and parent == 'timing':
        if kit.name in DELAY_TABLES:
            table = 'delay'
        elif kit.name in TRANSITION_TABLES:
            table = 'transition'
        elif kit.name in CONSTRAINT_TABLES:
            table = 'constraint'
    for position, (kit_item, derived_item) in enumerate(zip(kit_items, derived_items)):
        label = liberty.step_label(kit_item, position)
        where = f'{path}/{label}' if path else label
        if type(kit_item) is not type(derived_item) or kit_item.name != derived_item.name:
            report.fail(source, 'statements differ from kit', f'{where}: found {derived_item.name} in its place')
            continue
        if isinstance(kit_item, liberty.Group):
            if [arg.value for arg in kit_item.args] != [arg.value for arg in derived_item.args]:
                report.fail(source, 'statements differ from kit',
                            f'{where}: group renamed to {liberty.step_label(derived_item, position)}')
                continue
            compare_groups(kit_item, derived_item, where, role, source, report, kit.name)
        elif kit_item.name == 'values':
            compare_values(kit_item, derived_item, table or role, where, source, report)
        else:
            report.count(role)
            if kit_item.text != derived_item.text:
                report.fail(source, f'{role} values differ from kit',
                            f'{where} = {derived_item.text!r}, differs from kit {kit_item.text!r}')


def compare_library(kit_path, derived_path, role, report):
    source = str(derived_path)
    try:
        _, kit_statements = liberty.read(kit_path)
        kit = liberty.library_group(kit_statements, kit_path)
    except (OSError, liberty.LibertyError) as error:
        report.fail(str(kit_path), 'files not readable', f'kit view cannot be read ({error})')
        return None
    try:
        _, derived_statements = liberty.read(derived_path)
        derived = liberty.library_group(derived_statements, derived_path)
    except (OSError, liberty.LibertyError) as error:
        report.fail(source, 'files not readable', f'cannot be read ({error})')
        return kit

    expected = kit.label + (AGED_SUFFIX if role == 'aged' else '')
    if derived.label != expected:
        report.fail(source, 'library names wrong', f'library is named {derived.label}, expected {expected}')
    if role == 'aged' and not derived_path.name.endswith(AGED_SUFFIX + '.lib'):
        report.fail(source, 'library names wrong', f'file name does not end in {AGED_SUFFIX}.lib')
    before = dict(report.kinds)
    compare_groups(kit, derived, '', role, source, report)
    counts = {kind: report.kinds.get(kind, 0) - before.get(kind, 0)
              for kind in ('delay', 'transition', 'constraint', role)}
    if role == 'aged':
        print(f'aged  {derived_path.name} against {kit_path.name}: {counts["delay"]} delays and '
              f'{counts["transition"]} output transitions aged, {counts["constraint"]} constraints, '
              f'{counts["aged"]} other values')
    else:
        print(f'fast  {derived_path.name} against {kit_path.name}: {counts["fast"]} values, all unaged')
    return kit


def default_max_transition(library):
    for item in library.children:
        if isinstance(item, liberty.Attribute) and item.name == 'default_max_transition':
            return Decimal(item.text)
    return None


def pin_limits(group, limit):
    found = []
    for item in group.children:
        if isinstance(item, liberty.Group):
            found += pin_limits(item, limit)
        elif item.name == 'max_transition' and limit is not None and Decimal(item.text) < limit:
            found.append(Decimal(item.text))
    return found


# ----------------------------------------------------------------------------
# Limits and clock trunk rule
# ----------------------------------------------------------------------------

# The set-up writes grade.tcl in a fixed form. Every line must match one of
# these, so that a value the check does not read fails instead of passing.
GRADE_LINES = [
    ('set', re.compile(r'set\s+(\w+)\s+(\S+)')),
    ('guard', re.compile(r'if\s+\{\[\[ord::get_db_block\]\s+findNonDefaultRule\s+(\S+)\]\s+eq\s+"NULL"\}\s+\{')),
    ('rule', re.compile(r'create_ndr\s+-name\s+(\S+)\s+\\')),
    ('width', re.compile(r'-width\s+\{([^}]*)\}\s+\\')),
    ('spacing', re.compile(r'-spacing\s+\{([^}]*)\}')),
    ('end', re.compile(r'\}')),
]


def read_grade_tcl(tcl_path, report):
    source = str(tcl_path)
    try:
        text = tcl_path.read_text(encoding='utf-8')
    except OSError as error:
        report.fail(source, 'files not readable', f'cannot be read ({error})')
        return None
    found = {'set': {}, 'guard': [], 'rule': [], 'width': [], 'spacing': [], 'end': []}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        for kind, pattern in GRADE_LINES:
            match = pattern.fullmatch(line)
            if match is None:
                continue
            if kind == 'set':
                name, value = match.groups()
                if name in found['set']:
                    report.fail(source, 'settings repeated', f'line {number}: {name} is set again')
                found['set'][name] = value
            else:
                found[kind].append(match.group(1) if match.groups() else line)
            break
        else:
            report.fail(source, 'statements not checked', f'line {number}: {line!r} is not a statement of the grade')
    return found


def check_limits(found, source, kit_libraries, report):
    for name, (label, specified) in LIMIT_SETTINGS.items():
        report.count('limit')
        if name not in found['set']:
            report.fail(source, 'settings missing', f'{name} is not set')
            continue
        try:
            limit = Decimal(found['set'][name])
        except ArithmeticError:
            report.fail(source, 'settings not numbers', f'{name} {found["set"][name]} is not a number')
            continue
        if limit > specified:
            report.fail(source, f'{label} looser than {specified} ns',
                        f'{name} {limit} ns is looser than the specification\'s {specified} ns')
        kit_limits = []
        for library in kit_libraries:
            kit_limit = default_max_transition(library)
            report.count('limit')
            if kit_limit is None:
                report.fail(source, 'kit limits missing',
                            f'{library.label} has no default_max_transition to compare {name} with')
            elif limit > kit_limit:
                report.fail(source, f'{label} looser than kit',
                            f'{name} {limit} ns is looser than {library.label} default_max_transition {kit_limit} ns')
            else:
                kit_limits.append(kit_limit)
        if limit <= specified:
            compared = f', and <= {min(kit_limits)} ns, the lowest of {len(kit_limits)} kit views' if kit_limits else ''
            print(f'limit {name} {limit} ns <= specification {specified} ns{compared}')
    try:
        data_limit = Decimal(found['set'].get('grade_max_transition_data', 'none'))
    except ArithmeticError:
        return
    for library in kit_libraries:
        tighter = pin_limits(library, data_limit)
        if tighter:
            print(f'note  {library.label}: {len(tighter)} pins keep their own tighter limit '
                  f'({", ".join(str(value) for value in sorted(set(tighter)))} ns) from Liberty')


def layer_values(text, source, option, report):
    words = text.split()
    if len(words) % 2:
        report.fail(source, 'trunk rule malformed', f'{option} list {text!r} is not pairs of layer and value')
        return {}
    values = {}
    for index in range(0, len(words), 2):
        try:
            values[words[index]] = Decimal(words[index + 1])
        except ArithmeticError:
            report.fail(source, 'trunk rule malformed', f'{option} of {words[index]} {words[index + 1]} is not a number')
    return values


def check_trunk_rule(found, source, technology, report):
    unknown = [name for name in found['set'] if name not in LIMIT_SETTINGS and name != RULE_SETTING]
    for name in unknown:
        report.fail(source, 'settings not checked', f'{name} is set but is no value of the grade')

    # Rule name and its single definition
    report.count('rule')
    names = {RULE_SETTING: found['set'].get(RULE_SETTING)}
    counts = {kind: len(found[kind]) for kind in ('guard', 'rule', 'width', 'spacing')}
    if any(count != 1 for count in counts.values()):
        report.fail(source, 'trunk rule malformed',
                    'expected one guarded create_ndr with one -width and one -spacing list, found '
                    + ', '.join(f'{count} {kind}' for kind, count in counts.items()))
        return
    names['guard'] = found['guard'][0]
    names['create_ndr'] = found['rule'][0]
    if any(name != TRUNK_RULE for name in names.values()):
        report.fail(source, 'trunk rule names differ',
                    'rule named ' + ', '.join(f'{name} by {place}' for place, name in names.items())
                    + f', expected {TRUNK_RULE} throughout')
    else:
        print(f'rule  {TRUNK_RULE} set, guarded and created under one name')

    # Width and spacing by layer
    widths = layer_values(found['width'][0], source, '-width', report)
    spacings = layer_values(found['spacing'][0], source, '-spacing', report)
    try:
        routing = lef.routing_layers(technology)
    except OSError as error:
        report.fail(source, 'files not readable', f'technology LEF cannot be read ({error})')
        return
    for layer in sorted(set(widths) | set(spacings)):
        if layer not in routing:
            report.fail(source, 'trunk rule layers unknown', f'{layer} is no routing layer of {technology.name}')
    for layer in routing:
        try:
            minimum_width, minimum_spacing = lef.layer_rules(technology, layer)
        except (OSError, lef.LefError) as error:
            report.fail(source, 'files not readable', f'{layer}: technology LEF cannot be read ({error})')
            continue
        for kind, values, minimum in (('width', widths, minimum_width), ('spacing', spacings, minimum_spacing)):
            if layer not in values:
                if layer in TRUNK_LAYERS or kind == 'width':
                    report.count('rule')
                    report.fail(source, f'trunk {kind} missing', f'clock trunk rule has no {kind} on {layer}')
                continue
            report.count('rule')
            if layer in TRUNK_LAYERS and values[layer] < 2 * minimum:
                report.fail(source, f'trunk {kind} below double',
                            f'clock trunk {kind} on {layer} {values[layer]} um is below twice the minimum {minimum} um')
            elif values[layer] < minimum:
                report.fail(source, f'trunk {kind} below minimum',
                            f'clock trunk {kind} on {layer} {values[layer]} um is below the minimum {minimum} um')
            elif layer in TRUNK_LAYERS:
                print(f'rule  clock trunk {kind} on {layer} {values[layer]} um >= 2 x {minimum} um')


# ----------------------------------------------------------------------------
# Limits in force
# ----------------------------------------------------------------------------

# The timer takes its transition limits from the level's SDC, not from
# grade.tcl, so each set_max_transition there is held to the grade too.
def check_sdc(sdc_path, found, report):
    source = str(sdc_path)
    try:
        text = sdc_path.read_text(encoding='utf-8')
    except OSError as error:
        report.fail(source, 'files not readable', f'cannot be read ({error})')
        return
    limits = {}
    for name, (label, specified) in LIMIT_SETTINGS.items():
        limits[label] = specified
        if found is not None and name in found['set']:
            try:
                limits[label] = min(specified, Decimal(found['set'][name]))
            except ArithmeticError:
                pass
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r'\s*set_max_transition\s+(\S+)\s+(.*)$', line)
        if match is None:
            continue
        label = 'clock limit' if '-clock_path' in match.group(2) else 'data limit'
        seen.add(label)
        report.count('sdc')
        try:
            value = Decimal(match.group(1))
        except ArithmeticError:
            report.fail(source, 'settings not numbers', f'line {number}: {match.group(1)} is not a number')
            continue
        if value > limits[label]:
            report.fail(source, f'SDC {label} looser than grade',
                        f'line {number}: set_max_transition {value} is looser than the grade\'s {limits[label]} ns')
        else:
            print(f'sdc   {sdc_path.name} line {number}: {label} {value} ns <= {limits[label]} ns')
    for label in limits:
        if label not in seen:
            report.count('sdc')
            report.fail(source, f'SDC {label} missing', f'no set_max_transition for the {label}')


# ----------------------------------------------------------------------------
# Grade folder
# ----------------------------------------------------------------------------
def unknown_files(folder, known, report):
    """A file that the set-up did not write could be picked up by the flow."""
    for path in sorted(folder.iterdir()):
        if path.name not in known:
            report.count('folder')
            report.fail(str(path), 'files not written by the grade set-up',
                        'is in the grade folder but is not one of its views, so it is not checked')


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def technology_lef(pdk_root):
    kit = Path(pdk_root) / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_stdcell' / 'lef' / 'sg13g2_tech.lef'
    flow_home = os.environ.get('FLOW_HOME')
    if kit.is_file() or not flow_home:
        return kit
    return Path(flow_home) / 'platforms' / 'ihp-sg13g2' / 'lef' / 'sg13g2_tech.lef'


def aged_name(name):
    return name[:-len('.lib')] + AGED_SUFFIX + '.lib'


def main():
    parser = argparse.ArgumentParser(description='Check that no derived grade value is looser than the kit.')
    parser.add_argument('--out', type=Path, help='grade folder written by grade.py, for example build/grade')
    parser.add_argument('--aged', nargs=2, action='append', type=Path, metavar=('KIT', 'DERIVED'),
                        help='compare one aged Liberty file with its kit view (repeatable)')
    parser.add_argument('--fast', nargs=2, action='append', type=Path, metavar=('KIT', 'DERIVED'),
                        help='compare one unaged Liberty file with its kit view (repeatable)')
    parser.add_argument('--tcl', type=Path, help='check one grade.tcl alone')
    parser.add_argument('--sdc', action='append', type=Path, metavar='SDC',
                        help='hold the transition limits of one SDC file to the grade (repeatable)')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT'), help='default: $PDK_ROOT')
    parser.add_argument('--tech-lef', type=Path, help='default: the kit one, else the flow platform one')
    options = parser.parse_args()

    if options.out is None and not options.aged and not options.fast and options.tcl is None and not options.sdc:
        parser.error('give --out, or files to compare with --aged, --fast, --tcl or --sdc')

    aged_pairs = list(options.aged or [])
    fast_pairs = list(options.fast or [])
    tcl_path = options.tcl
    report = Report()
    if options.out is not None or tcl_path is not None:
        if not options.pdk_root:
            parser.error('PDK_ROOT is not set and --pdk-root is not given')
    if options.out is not None:
        if tcl_path is not None:
            parser.error('--tcl is checked alone, not with --out')
        kit = Path(options.pdk_root) / 'ihp-sg13g2' / 'libs.ref'
        slow = [(kit / name, options.out / aged_name(Path(name).name)) for name in KIT_SLOW]
        fast = [(kit / name, options.out / Path(name).name) for name in KIT_FAST]
        aged_pairs += slow
        fast_pairs += fast
        tcl_path = options.out / 'grade.tcl'
        if options.out.is_dir():
            known = {derived.name for _, derived in slow + fast} | {tcl_path.name}
            unknown_files(options.out, known, report)

    kit_libraries = []
    for role, pairs in (('aged', aged_pairs), ('fast', fast_pairs)):
        for kit_path, derived_path in pairs:
            library = compare_library(kit_path, derived_path, role, report)
            if library is not None:
                kit_libraries.append(library)
    found = None
    if tcl_path is not None:
        found = read_grade_tcl(tcl_path, report)
        if found is not None:
            check_limits(found, str(tcl_path), kit_libraries, report)
            check_trunk_rule(found, str(tcl_path), options.tech_lef or technology_lef(options.pdk_root), report)
    for sdc_path in options.sdc or []:
        check_sdc(sdc_path, found, report)

    failures = sum(report.failures.values())
    print(f'check_grade: {report.compared} values compared, {failures} failures')
    if failures:
        print(f'GRADE CHECK FAIL ({report.summary()})')
        return 1
    print('GRADE CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
