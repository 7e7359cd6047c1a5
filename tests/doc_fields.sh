#!/usr/bin/env bash
# Unfilled fields in the documents
set -uo pipefail

# Read the given files, or the README and every document and run record
if [ $# -gt 0 ]; then
  files=("$@")
else
  cd "$(dirname "$0")/.." || exit 1
  files=(README.md doc/*.rst runs/*.rst)
fi

failed=0
for file in "${files[@]}"; do
  if [ ! -r "$file" ]; then
    echo "doc_fields: FAIL $file: missing"
    failed=$((failed + 1))
    continue
  fi
  echo "doc_fields: reading $file"

  # Report each field of the form {{NAME}} with its line
  while IFS= read -r hit; do
    echo "doc_fields: FAIL $file:$hit"
    failed=$((failed + 1))
  done < <(grep -n -o -E '\{\{[A-Za-z0-9_]+\}\}' "$file")
done

if [ "$failed" -gt 0 ]; then
  echo "DOC FIELDS FAIL: $failed unfilled fields or missing files, ${#files[@]} files named"
  exit 1
fi
echo "DOC FIELDS PASS: ${#files[@]} files read, no unfilled field"
