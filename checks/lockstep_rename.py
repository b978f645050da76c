#!/usr/bin/env python3
import re
import sys

DECLARATION = re.compile(r'^\s*(?:macromodule|module)\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)', re.M)
KEEP = re.compile(r'^(sg13g2_|RM_IHPSG13_)')


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', lambda m: re.sub(r'[^\n]', ' ', m.group(0)), text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def main(argv):
    if len(argv) < 4:
        print(__doc__, file=sys.stderr)
        return 1
    prefix, out_dir, files = argv[1], argv[2], argv[3:]
    declared = {}
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
        names = DECLARATION.findall(strip_comments(texts[path]))
        if not names:
            print(f'lockstep_rename: {path} declares no module', file=sys.stderr)
            return 1
        for name in names:
            if KEEP.match(name):
                print(f'lockstep_rename: {path} declares the kit or macro name {name}', file=sys.stderr)
                return 1
            if name in declared:
                print(f'lockstep_rename: {name} is declared in {declared[name]} and {path}', file=sys.stderr)
                return 1
            declared[name] = path
    pattern = re.compile(r'(?<![A-Za-z0-9_$.])(' + '|'.join(sorted(map(re.escape, declared), key=len, reverse=True))
                         + r')(?![A-Za-z0-9_$])')
    for path, text in texts.items():
        renamed = pattern.sub(lambda m: prefix + m.group(1), text)
        for name, source in declared.items():
            if source == path:
                with open(f'{out_dir}/{prefix}{name}.sv', 'w') as handle:
                    handle.write(renamed)
    print(f'lockstep_rename: {len(declared)} modules renamed with {prefix} into {out_dir}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
