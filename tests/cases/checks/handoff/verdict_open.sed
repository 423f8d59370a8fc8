# file: report.json
# expect: handoff: not every level gives SIGNOFF PASS
s/"verdict": "PASS"/"verdict": "OPEN"/
