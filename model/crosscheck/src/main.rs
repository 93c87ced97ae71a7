// Poseidon2 cross-check cases

use p3_field::{PrimeCharacteristicRing, PrimeField32};
use p3_koala_bear::{KoalaBear, default_koalabear_poseidon2_16};
use p3_symmetric::{Permutation, PseudoCompressionFunction, TruncatedPermutation};
use rand::rngs::StdRng;
use rand::{Rng, SeedableRng};

const ORDER: u32 = 0x7f00_0001;

fn random_element(rng: &mut StdRng) -> KoalaBear {
    loop {
        let candidate = rng.next_u32() & 0x7fff_ffff;
        if candidate < ORDER {
            return KoalaBear::from_u32(candidate);
        }
    }
}

fn hex_list(elements: &[KoalaBear]) -> String {
    elements
        .iter()
        .map(|x| format!("{:08x}", x.as_canonical_u32()))
        .collect::<Vec<_>>()
        .join(" ")
}

fn main() {
    let arguments: Vec<String> = std::env::args().collect();
    let count: usize = arguments.get(1).map_or(4096, |text| text.parse().expect("count"));
    let seed: u64 = arguments.get(2).map_or(1, |text| text.parse().expect("seed"));

    let permutation = default_koalabear_poseidon2_16();
    let compression = TruncatedPermutation::<_, 2, 8, 16>::new(permutation.clone());
    let mut rng = StdRng::seed_from_u64(seed);

    // edge states first
    let mut states: Vec<[KoalaBear; 16]> = vec![
        [KoalaBear::ZERO; 16],
        [KoalaBear::ONE; 16],
        [KoalaBear::NEG_ONE; 16],
        core::array::from_fn(|i| KoalaBear::from_u32(i as u32)),
    ];
    while states.len() < count {
        states.push(core::array::from_fn(|_| random_element(&mut rng)));
    }

    // permutations
    for input in &states {
        let mut output = *input;
        permutation.permute_mut(&mut output);
        println!("permute {} : {}", hex_list(input), hex_list(&output));
    }

    // compressions of random halves
    for _ in 0..count / 4 {
        let left: [KoalaBear; 8] = core::array::from_fn(|_| random_element(&mut rng));
        let right: [KoalaBear; 8] = core::array::from_fn(|_| random_element(&mut rng));
        let output = compression.compress([left, right]);
        println!("compress {} {} : {}", hex_list(&left), hex_list(&right), hex_list(&output));
    }

    // leaf hashes, key chunks low half first
    for index in 0..count / 4 {
        let key: u64 = match index {
            0 => 0,
            1 => u64::MAX,
            _ => rng.next_u64(),
        };
        let value: [KoalaBear; 8] = core::array::from_fn(|_| random_element(&mut rng));
        let mut right = [KoalaBear::ZERO; 8];
        for chunk in 0..4 {
            right[chunk] = KoalaBear::from_u32(((key >> (16 * chunk)) & 0xffff) as u32);
        }
        right[7] = KoalaBear::ONE;
        let output = compression.compress([value, right]);
        println!("leaf {:016x} {} : {}", key, hex_list(&value), hex_list(&output));
    }
}
