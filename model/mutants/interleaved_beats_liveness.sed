# model: messages
# rumur: --deadlock-detection off
# expect: liveness property "engine drains" violated
s/^  CONTROLLER_INTERLEAVES: false;/  CONTROLLER_INTERLEAVES: true;/
