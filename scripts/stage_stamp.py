#!/usr/bin/env python3
# Stage stamps by content

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Stages of a level, in flow order
ORDER = ['synth', 'floorplan', 'place', 'cts', 'route', 'final', 'eco', 'handoff']
NUMBER = {'synth': 1, 'floorplan': 2, 'place': 3, 'cts': 4, 'route': 5, 'final': 6}


def step_hooks(*steps):
    return [f'{when}_{step}_TCL' for step in steps for when in ('PRE', 'POST')]


# Flow variables that name the files each stage reads
HOOKS = {
    'synth': ['VERILOG_FILES', 'SDC_FILE', 'LEVEL_SDC', 'SYNTH_CANONICALIZE_TCL',
              'ADDITIONAL_LEFS', 'ADDITIONAL_LIBS', 'ADDITIONAL_GDS',
              'SLOW_LIB_FILES', 'FAST_LIB_FILES', 'TYPICAL_LIB_FILES'],
    'floorplan': ['FOOTPRINT', 'FOOTPRINT_TCL', 'IO_CONSTRAINTS', 'FASTROUTE_TCL', 'MACRO_PLACEMENT',
                  'MACRO_PLACEMENT_TCL', 'TAPCELL_TCL', 'PDN_TCL']
                 + step_hooks('FLOORPLAN', 'MACRO_PLACE', 'TAPCELL', 'PDN'),
    'place': step_hooks('GLOBAL_PLACE_SKIP_IO', 'IO_PLACEMENT', 'GLOBAL_PLACE', 'RESIZE', 'DETAIL_PLACE'),
    'cts': step_hooks('CTS'),
    'route': ['FASTROUTE_TCL'] + step_hooks('GLOBAL_ROUTE', 'DETAIL_ROUTE', 'FILLCELL'),
    'final': ['FILL_CONFIG'] + step_hooks('DENSITY_FILL', 'FINAL_REPORT'),
    'eco': ['FASTROUTE_TCL'] + step_hooks('FINAL_REPORT'),
    'handoff': [],
}

# Results of each flow stage, and the copies that flow.mk keeps beside them
RESULTS = {
    'synth': ['1_2_yosys.v', '1_synth.odb', '1_synth.sdc'],
    'floorplan': ['2_floorplan.odb', '2_floorplan.sdc'],
    'place': ['3_place.odb', '3_place.sdc'],
    'cts': ['4_cts.odb', '4_cts.sdc'],
    'route': ['5_route.odb', '5_route.sdc'],
    'final': ['6_final.odb', '6_final.v', '6_final.sdc', '6_final.gds'],
}
COPIES = {
    'synth': ['synth.v', 'synth.odb'],
    'floorplan': ['floorplan.odb'],
    'place': ['placed.odb', 'placed.sdc'],
    'cts': ['cts.odb'],
    'route': ['routed.odb'],
    'final': ['final.odb'],
}

# Make variables of flow.mk itself, which the flow never reads. The thread counts (FLOW_THREADS and
# the global router's GRT_THREADS) are left out because make all pins them for each stage: with
# GRT_THREADS counted, make all's final stage found synthesis's settings changed and removed every
# stage's results, the routed database too.
OWN_SETTING = re.compile(r'(FLOW_THREADS|GRT_THREADS|NUM_CORES|FLOW_LEVELS|VIEW_\w+|IMAGE_\w+|CROSSINGS_\w+'
                         r'|(PROJECTOR_)?ECO_\w+|PYTHON)$')


class StampError(Exception):
    pass


def file_digest(path):
    with open(path, 'rb') as handle:
        return hashlib.file_digest(handle, 'sha256').hexdigest()


def tree_digest(top):
    top = Path(top)
    if not top.is_dir():
        return 'missing'
    digest = hashlib.sha256()
    for folder, subfolders, files in os.walk(top):
        subfolders.sort()
        for name in sorted(files):
            path = Path(folder, name)
            digest.update(f'{path.relative_to(top)}\0{file_digest(path)}\n'.encode())
    return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Stage:
    def __init__(self, options):
        self.options = options
        self.root = Path(options.root).resolve()
        self.work = Path(options.work)
        self.level = options.level
        self.name = options.stage
        self.stamps = self.work / 'stamps'
        self.results = self.work / 'results' / 'asap7' / self.level
        self.logs = self.work / 'logs' / 'asap7' / self.level
        self.reports = self.work / 'reports' / 'asap7' / self.level
        self.kit = Path(options.kit).resolve() if options.kit else None
        self.flow_command = shlex.split(options.orfs) if options.orfs else []

    def label(self, path):
        path = Path(path).absolute()
        for base in (self.work.absolute(), Path(self.options.root).absolute(), self.root):
            if base == path or base in path.parents:
                return str(path.relative_to(base))
        return str(path)

    def say(self, text):
        target = self.name if self.level == self.name else f'{self.level}-{self.name}'
        print(f'{target}: {text}', flush=True)

    # Flow variables, as the flow resolves them from config.mk
    def flow_variables(self, names):
        if not names:
            return {}
        command = self.flow_command + [f'print-{name}' for name in names]
        run = subprocess.run(command, capture_output=True, text=True)
        values = {}
        for line in run.stdout.splitlines():
            name, colon, value = line.partition(': ')
            if colon and name in names:
                values[name] = value.split()
        missing = [name for name in names if name not in values]
        if run.returncode != 0 or missing:
            raise StampError(f'flow variables not read ({run.returncode}): {" ".join(missing)}\n{run.stderr}')
        return values

    # Settings of the stage, and for synthesis those passed to the flow, with paths made relative
    def settings(self):
        words = []
        if self.name == 'synth':
            words = [word for word in self.flow_command if re.match(r'\w+=', word)]
            flags = os.environ.get('MAKEFLAGS', '')
            if flags.startswith('-- ') or ' -- ' in flags:
                overrides = flags.split('-- ', 1)[1]
                words += [word.replace('\\ ', ' ') for word in re.split(r'(?<!\\) ', overrides) if '=' in word]
            words = [word for word in words if not OWN_SETTING.match(word.split('=')[0])]
        settings = {}
        for word in words + self.options.setting:
            name, _, value = word.partition('=')
            settings[name] = value.replace(str(self.root), '.')
        return settings

    # Tcl files that a hook sources, found by name beside it or among the shared scripts
    def sourced(self, path, seen):
        if path in seen or path.suffix != '.tcl':
            return
        seen.add(path)
        for name in re.findall(r'([\w.-]+\.tcl)\b', path.read_text(errors='replace')):
            for folder in (path.parent, self.root / 'flow' / 'scripts'):
                candidate = (folder / name).resolve()
                if candidate.is_file() and self.root in candidate.parents:
                    self.sourced(candidate, seen)
                    break

    def upstream(self):
        if self.name == 'handoff':
            # Views come from the ECO's variant or from the base stage that VIEW_SOURCE numbers
            settings = dict(word.split('=', 1) for word in self.options.setting)
            if settings.get('VIEW_VARIANT', 'base') != 'base':
                return 'eco'
            return ORDER[int(settings['VIEW_SOURCE'][0]) - 1]
        index = ORDER.index(self.name)
        return ORDER[index - 1] if index > 0 else None

    def inputs(self):
        entries = {}
        for name, value in sorted(self.settings().items()):
            entries[f'setting {name}'] = text_digest(value)
        if self.name == 'synth':
            config = self.options.config
            entries[self.label(config)] = file_digest(config)
            entries['kit'] = tree_digest(self.kit)

        # Hook scripts and the files they source
        files = set()
        for values in self.flow_variables(HOOKS.get(self.name, [])).values():
            files.update(Path(value).absolute() for value in values if Path(value).is_file())
        files.update(Path(path).absolute() for path in self.options.file)
        hooks = set()
        for path in files:
            self.sourced(path.resolve(), hooks)
        for path in sorted(files | hooks):
            if self.kit and self.kit in path.resolve().parents:
                continue
            entries[self.label(path)] = file_digest(path)
        for folder in self.options.tree:
            entries[f'tree {self.label(folder)}'] = tree_digest(folder)

        # Upstream stage, by its stamp, which holds the digest of its database
        upstream = self.upstream() if self.level != 'kit' else None
        if upstream:
            stamp = self.stamps / upstream
            entries[f'stamp {upstream}'] = file_digest(stamp) if stamp.is_file() else 'missing'
        return entries

    def outputs(self):
        paths = [self.results / 'base' / name for name in RESULTS.get(self.name, [])]
        paths += [self.work / name for name in COPIES.get(self.name, [])]
        paths += [Path(path) for path in self.options.output]
        return paths

    def output_entries(self):
        entries = {}
        for path in self.outputs():
            if not path.is_file() or path.stat().st_size == 0:
                raise StampError(f'output missing: {self.label(path)}')
            entries[self.label(path)] = file_digest(path)
        for folder in self.options.output_tree:
            entries[f'tree {self.label(folder)}'] = tree_digest(folder)
        return entries

    def read(self, path, with_outputs=True):
        kinds = {'input': {}, 'output': {}}
        for line in path.read_text().splitlines():
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[0] not in kinds or not re.fullmatch(r'[0-9a-f]{64}|missing', fields[1]):
                raise StampError(f'unreadable stamp line in {self.label(path)}: {line[:60]!r}')
            kinds[fields[0]][fields[2]] = fields[1]
        if with_outputs and not kinds['output']:
            raise StampError(f'stamp {self.label(path)} lists no output')
        return kinds['input'], kinds['output']

    def write_stamp(self, path, inputs, outputs):
        lines = [f'input {digest} {name}' for name, digest in sorted(inputs.items())]
        lines += [f'output {digest} {name}' for name, digest in sorted(outputs.items())]
        self.stamps.mkdir(parents=True, exist_ok=True)
        path.write_text('\n'.join(lines) + '\n')

    # Exit 0 when the stamp holds these inputs and the outputs are as stamped, else 1
    def check(self):
        stamp = self.stamps / self.name
        pending = self.stamps / f'{self.name}.pending'
        inputs = self.inputs()
        reason = None
        if not stamp.is_file():
            reason = 'no stamp'
        else:
            try:
                stamped_inputs, stamped_outputs = self.read(stamp)
                changed = sorted(name for name in inputs.keys() | stamped_inputs.keys()
                                 if inputs.get(name) != stamped_inputs.get(name))
                if changed:
                    reason = 'inputs changed: ' + ', '.join(changed)
                else:
                    outputs = self.output_entries()
                    altered = sorted(name for name in outputs.keys() | stamped_outputs.keys()
                                     if outputs.get(name) != stamped_outputs.get(name))
                    if altered:
                        reason = 'outputs differ from the stamp: ' + ', '.join(altered)
            except StampError as error:
                reason = str(error)
        if reason is None:
            pending.unlink(missing_ok=True)
            self.say('up to date')
            return 0
        self.write_stamp(pending, inputs, {})
        self.say(f'{reason}, so it runs')
        return 1

    # Remove the results, logs and stamps of this stage and every later one
    def clean(self):
        if self.name in ('kit', 'handoff'):
            later = [self.name]
        else:
            later = ORDER[ORDER.index(self.name):]
        for stage in later:
            (self.stamps / stage).unlink(missing_ok=True)
            for name in COPIES.get(stage, []):
                (self.work / name).unlink(missing_ok=True)
        numbers = {str(NUMBER[stage]) for stage in later if stage in NUMBER}
        variants = ['base'] * bool(numbers) + [self.options.eco_variant] * ('eco' in later)
        removed = 0
        for variant in variants:
            for folder in (self.results, self.logs, self.reports):
                folder = folder / variant
                if not folder.is_dir():
                    continue
                for path in folder.iterdir():
                    prefix = path.name.split('_')[0]
                    stale = prefix in numbers if variant == 'base' else prefix == '6'
                    if self.name == 'synth' and variant == 'base':
                        stale = stale or path.name.startswith(('mem', 'clock_period', 'synth_'))
                    if stale and path.is_file():
                        path.unlink()
                        removed += 1
        self.say(f'removed {removed} files of this and later stages')
        return 0

    # Stamp the outputs of a run that has just ended, with the inputs read before it
    def write(self):
        pending = self.stamps / f'{self.name}.pending'
        if not pending.is_file():
            raise StampError('no inputs were read before the run')
        inputs, _ = self.read(pending, with_outputs=False)
        self.write_stamp(self.stamps / self.name, inputs, self.output_entries())
        pending.unlink()
        self.say('stamped')
        return 0

    # Stamp a kept stage with the inputs of this checkout, when its outputs exist
    def record(self):
        try:
            outputs = self.output_entries()
        except StampError as error:
            self.say(f'not recorded, {error}')
            return 1
        self.write_stamp(self.stamps / self.name, self.inputs(), outputs)
        self.say('recorded from the outputs in place')
        return 0


def main():
    parser = argparse.ArgumentParser(description='Stamp a flow stage by the content of its inputs')
    parser.add_argument('action', choices=['check', 'clean', 'write', 'record'])
    parser.add_argument('stage', choices=ORDER + ['kit'])
    parser.add_argument('--root', required=True, help='project checkout')
    parser.add_argument('--level', required=True, help='lane, projector or kit')
    parser.add_argument('--work', required=True, help="the level's build folder")
    parser.add_argument('--kit', help='kit copy that the flow reads')
    parser.add_argument('--config', help="the level's config.mk")
    parser.add_argument('--orfs', help='flow command, for its settings and variables')
    parser.add_argument('--file', action='append', default=[], help='another input file')
    parser.add_argument('--tree', action='append', default=[], help='an input folder')
    parser.add_argument('--setting', action='append', default=[], help='NAME=VALUE')
    parser.add_argument('--output', action='append', default=[], help='another output file')
    parser.add_argument('--output-tree', action='append', default=[], help='an output folder')
    parser.add_argument('--eco-variant', default='eco')
    options = parser.parse_args()
    stage = Stage(options)
    try:
        return getattr(stage, options.action)()
    except Exception as error:
        stage.say(f'ERROR {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
